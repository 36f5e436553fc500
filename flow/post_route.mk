# Timing ECO, Vt recovery, the early branches' trim and the final views on the
# routed database, included after flow/flow.mk

ECO_WORK ?= $(FLOW_BUILD)/eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/tiler/base
VT_WORK ?= $(FLOW_BUILD)/vt
VT_RESULTS = $(VT_WORK)/results/asap7/tiler/base
TRIM_WORK ?= $(FLOW_BUILD)/trim
TRIM_RESULTS = $(TRIM_WORK)/results/asap7/tiler/base

# The routed and filled database with its constraints and extraction
ECO_INPUT ?= $(FLOW_RESULTS)/6_final

# Margins in ps
# The ECO repairs to the margins of the flow's own repair. Hold keeps 10 ps because
# the SRAM inputs need about 50 ps of hold and their view is typical only.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 10
# Inputs with less setup slack than this at SS lose hold delay that FF leaves over.
# The routed inputs move by up to 10 ps once the ECO is routed again, so 30 ps here
# keeps the release's 10 ps at the sign-off.
ECO_TRIM_SETUP ?= 30
# A swap to a higher threshold must leave this much setup slack at SS. The flow's
# extraction reads the worst register path of the reference 6 ps under sign-off, so
# 15 ps here is about 21 ps at sign-off, room for a later ECO round.
VT_SETUP_MARGIN ?= 15
# The triangle bus and the append loop keep 40 ps: the ordinary 15 ps plus 10% of
# the state RAM's 240 ps read, since that read rests on a typical-only view.
VT_GUARDED_MARGIN ?= 40
# No swap may take hold slack at FF below the flow's hold margin, and a pin that is
# already below it may lose none.
VT_HOLD_MARGIN ?= 10
# The east branch's outputs and the paths into it from the tree end within the
# tolerance, and the trim keeps Vt recovery's margins on setup and hold.
TRIM_TOLERANCE ?= 10
TRIM_SETUP_MARGIN ?= $(VT_SETUP_MARGIN)
TRIM_HOLD_MARGIN ?= $(VT_HOLD_MARGIN)

ECO_FLOW = $(FLOW) WORK_HOME=$(ECO_WORK)
VT_FLOW = $(FLOW) WORK_HOME=$(VT_WORK)
TRIM_FLOW = $(FLOW) WORK_HOME=$(TRIM_WORK)

.PHONY: eco vt-recovery branch-trim post-route-force restart-check restart-check-selftest

eco: final
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(ECO_RESULTS)/6_final.gds

vt-recovery: eco
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(VT_RESULTS)/6_final.gds

branch-trim: vt-recovery
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(TRIM_RESULTS)/6_final.gds

# A stage runs again when its margins change
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_TRIM_SETUP)
VT_SETTINGS = $(VT_SETUP_MARGIN) $(VT_GUARDED_MARGIN) $(VT_HOLD_MARGIN)
TRIM_SETTINGS = $(TRIM_TOLERANCE) $(TRIM_SETUP_MARGIN) $(TRIM_HOLD_MARGIN)

$(ECO_WORK)/settings.txt: post-route-force
	mkdir -p $(@D)
	echo "$(ECO_SETTINGS)" | cmp -s - $@ || echo "$(ECO_SETTINGS)" > $@

$(VT_WORK)/settings.txt: post-route-force
	mkdir -p $(@D)
	echo "$(VT_SETTINGS)" | cmp -s - $@ || echo "$(VT_SETTINGS)" > $@

$(TRIM_WORK)/settings.txt: post-route-force
	mkdir -p $(@D)
	echo "$(TRIM_SETTINGS)" | cmp -s - $@ || echo "$(TRIM_SETTINGS)" > $@

post-route-force:

# Each stage works in a flow folder of its own and writes 6_1_fill.odb there. The
# flow's final report and GDS merge then give it the same views as the flow (DEF,
# netlist, SPEF, GDS), and its timing is reported from them.
# $(call finish_stage,FLOW,WORK,RESULTS,INPUT_SDC)
define finish_stage
	cp $(4) $(3)/6_1_fill.sdc
	cp $(4) $(3)/6_final.sdc
	$(1) do-6_report do-gds > $(2)/final.log 2>&1 || { tail -20 $(2)/final.log; false; }
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
		REPORT_DIR=$(2)/report > $(2)/report.log 2>&1 || { tail -20 $(2)/report.log; false; }
	head -4 $(2)/report/timing.txt
endef

# Timing ECO
$(ECO_RESULTS)/6_final.gds: $(ECO_INPUT).odb $(ECO_INPUT).sdc $(ECO_INPUT).spef \
		$(PROJECT_DIR)/flow/eco.tcl $(ECO_WORK)/settings.txt
	@echo "stage: timing ECO"
	rm -rf $(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects $(ECO_WORK)/report
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_INPUT).odb $(ECO_RESULTS)/eco_input.odb
	cp $(ECO_INPUT).sdc $(ECO_RESULTS)/eco_input.sdc
	cp $(ECO_INPUT).spef $(ECO_RESULTS)/eco_input.spef
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_TRIM_SETUP=$(ECO_TRIM_SETUP) \
		> $(ECO_WORK)/eco.log 2>&1 || { tail -20 $(ECO_WORK)/eco.log; false; }
	grep '^eco: ' $(ECO_WORK)/eco.log
	$(call finish_stage,$(ECO_FLOW),$(ECO_WORK),$(ECO_RESULTS),$(ECO_RESULTS)/eco_input.sdc)

# Vt recovery on the closed database
# Swapped cells keep their footprint and pin shapes, so the wires stay as they are
# and the stage writes its database without routing.
$(VT_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/vt_recovery.tcl $(VT_WORK)/settings.txt
	@echo "stage: Vt recovery"
	rm -rf $(VT_WORK)/results $(VT_WORK)/logs $(VT_WORK)/reports $(VT_WORK)/objects $(VT_WORK)/report
	mkdir -p $(VT_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(VT_RESULTS)/vt_input.odb
	cp $(ECO_RESULTS)/6_final.sdc $(VT_RESULTS)/vt_input.sdc
	cp $(ECO_RESULTS)/6_final.spef $(VT_RESULTS)/vt_input.spef
	$(VT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vt_recovery.tcl RUN_LOG_NAME_STEM=6_vt \
		VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_GUARDED_MARGIN=$(VT_GUARDED_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
		> $(VT_WORK)/vt.log 2>&1 || { tail -20 $(VT_WORK)/vt.log; false; }
	grep '^vt: ' $(VT_WORK)/vt.log
	$(call finish_stage,$(VT_FLOW),$(VT_WORK),$(VT_RESULTS),$(VT_RESULTS)/vt_input.sdc)

# The early branches' trim on the recovered database
# Like Vt recovery, the stage only swaps cells of one footprint and writes its
# database without routing.
$(TRIM_RESULTS)/6_final.gds: $(VT_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/branch_trim.tcl $(TRIM_WORK)/settings.txt
	@echo "stage: branch trim"
	rm -rf $(TRIM_WORK)/results $(TRIM_WORK)/logs $(TRIM_WORK)/reports $(TRIM_WORK)/objects $(TRIM_WORK)/report
	mkdir -p $(TRIM_RESULTS)
	cp $(VT_RESULTS)/6_final.odb $(TRIM_RESULTS)/trim_input.odb
	cp $(VT_RESULTS)/6_final.sdc $(TRIM_RESULTS)/trim_input.sdc
	cp $(VT_RESULTS)/6_final.spef $(TRIM_RESULTS)/trim_input.spef
	$(TRIM_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/branch_trim.tcl RUN_LOG_NAME_STEM=6_trim \
		TRIM_TOLERANCE=$(TRIM_TOLERANCE) TRIM_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) TRIM_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) \
		> $(TRIM_WORK)/trim.log 2>&1 || { tail -20 $(TRIM_WORK)/trim.log; false; }
	grep '^trim: ' $(TRIM_WORK)/trim.log
	$(call finish_stage,$(TRIM_FLOW),$(TRIM_WORK),$(TRIM_RESULTS),$(TRIM_RESULTS)/trim_input.sdc)

# Final views
# The picture comes last, so it stands for the whole set.
$(FINAL_DIR)/tiler.png: $(TRIM_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/stage_report.tcl $(PROJECT_DIR)/flow/picture.tcl
	@echo "stage: final views"
	rm -f $@
	mkdir -p $(FINAL_DIR)
	cp $(TRIM_RESULTS)/6_final.def $(FINAL_DIR)/tiler.def
	cp $(TRIM_RESULTS)/6_final.gds $(FINAL_DIR)/tiler.gds
	cp $(TRIM_RESULTS)/6_final.odb $(FINAL_DIR)/tiler.odb
	cp $(TRIM_RESULTS)/6_final.v $(FINAL_DIR)/tiler.v
	cp $(TRIM_RESULTS)/6_final.spef $(FINAL_DIR)/tiler.spef
	cp $(TRIM_RESULTS)/6_final.sdc $(FINAL_DIR)/tiler.sdc
	$(TRIM_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
		REPORT_DIR=$(FINAL_DIR) > $(FINAL_DIR)/report.log 2>&1 || { tail -20 $(FINAL_DIR)/report.log; false; }
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl $(PICTURE_TOOL_VARS) \
		DEF_FILE=$(FINAL_DIR)/tiler.def IMAGE_FILE=$@ > $(FINAL_DIR)/picture.log 2>&1

# Restart check
# A call on a built tree must run no stage. Each stage prints a line as it starts,
# "Running SCRIPT, stage NAME" in the flow and "stage: NAME" in our own rules.
RESTART_LOG ?= $(FLOW_BUILD)/restart-check.log

restart-check:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) final-views > $(RESTART_LOG) 2>&1 || { tail -20 $(RESTART_LOG); false; }
	@grep '^stage_stamps: ' $(RESTART_LOG)
	@if grep -E '^(Running .*, stage |stage: )' $(RESTART_LOG); then \
		echo "FAIL  restart: stages ran on a built tree, see $(RESTART_LOG)"; false; \
	else \
		echo "PASS  restart: no stage ran"; \
	fi

# The check must fail once the final views are out of date. The call that fails
# makes them again, so the tree is built once more at the end.
restart-check-selftest:
	rm -f $(FINAL_DIR)/tiler.png
	! $(MAKE) --no-print-directory -C $(PROJECT_DIR) restart-check RESTART_LOG=$(FLOW_BUILD)/restart-selftest.log \
		> $(FLOW_BUILD)/restart-selftest.out 2>&1
	cat $(FLOW_BUILD)/restart-selftest.out
	grep -q '^FAIL  restart: stages ran' $(FLOW_BUILD)/restart-selftest.out
	grep -qx 'stage: final views' $(FLOW_BUILD)/restart-selftest.log

# Vt recovery self-test
# A buffer on SRAM pins is made a weak SLVT one in a copy of the stage's input,
# whose output passes the slew limit at RVT while the SRAM pins stay within it. The
# stage, limited to that cell, must keep it off RVT and end without a new miss.
# VT_SELFTEST_SCRIPT names another version of the stage to run it against.
VT_SELFTEST_WORK := $(FLOW_BUILD)/vt-selftest
VT_SELFTEST_RESULTS = $(VT_SELFTEST_WORK)/results/asap7/tiler/base
VT_SELFTEST_SCRIPT ?= $(PROJECT_DIR)/flow/vt_recovery.tcl
VT_SELFTEST_FLOW = $(FLOW) WORK_HOME=$(VT_SELFTEST_WORK) NUM_CORES=$(SELFTEST_THREADS)

.PHONY: vt-recovery-selftest

vt-recovery-selftest: eco
	rm -rf $(VT_SELFTEST_WORK)
	mkdir -p $(VT_SELFTEST_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(VT_SELFTEST_RESULTS)/vt_input.odb
	cp $(ECO_RESULTS)/6_final.sdc $(VT_SELFTEST_RESULTS)/vt_input.sdc
	cp $(ECO_RESULTS)/6_final.spef $(VT_SELFTEST_RESULTS)/vt_input.spef
	$(VT_SELFTEST_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vt_weak_driver.tcl \
		> $(VT_SELFTEST_WORK)/plant.log 2>&1 || { tail -20 $(VT_SELFTEST_WORK)/plant.log; false; }
	grep '^vt_weak_driver: ' $(VT_SELFTEST_WORK)/plant.log
	mv $(VT_SELFTEST_RESULTS)/planted.odb $(VT_SELFTEST_RESULTS)/vt_input.odb
	@cell=$$(cat $(VT_SELFTEST_RESULTS)/planted.txt); \
	$(VT_SELFTEST_FLOW) run RUN_SCRIPT=$(VT_SELFTEST_SCRIPT) RUN_LOG_NAME_STEM=6_vt VT_CANDIDATES=$$cell \
		VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_GUARDED_MARGIN=$(VT_GUARDED_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
		> $(VT_SELFTEST_WORK)/vt.log 2>&1; \
	status=$$?; \
	grep -E '^vt: .*(moved up|kept|rose)' $(VT_SELFTEST_WORK)/vt.log; \
	swap=$$(grep "^$$cell " $(VT_SELFTEST_WORK)/reports/asap7/tiler/base/6_vt_swaps.txt 2>/dev/null); \
	if test $$status -eq 0 && ! echo "$$swap" | grep -q '_R$$'; then \
		echo "PASS  vt recovery: $$cell kept off RVT ($${swap:-not swapped}), no new slew miss"; \
	else \
		echo "FAIL  vt recovery: $$cell $${swap:+swapped as $$swap, }stage status $$status"; false; \
	fi
