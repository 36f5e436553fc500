# Hand-off views of tiler for chip integration
# Include after flow/flow.mk. The views are built from the final views into
# build/handoff, with logs and intermediate files in its folder work.

HANDOFF_DIR := $(GRADE_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_FROM := $(FINAL_DIR)
HANDOFF_SDC := $(FUNC_SDC)
HANDOFF_THREADS := 3
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/tiler,.gds .lef .v _func.sdc _ss.spef _ff.spef _func_ss.lib _func_ff.lib)

# A session in the flow's environment: $(call handoff_session,SCRIPT,LOG,VARIABLES)
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(HANDOFF_WORK)/session GRADE=$(GRADE) \
	$(FLOW_TOOL_VARS) NUM_CORES=$(HANDOFF_THREADS) $(3) RUN_SCRIPT=$(PROJECT_DIR)/flow/$(1) run \
	> $(2) 2>&1 || { tail -20 $(2); false; }

# The same targets on the final views as they stand
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-compare handoff-selftest handoff-views handoff-table handoff-planted

handoff: final-views
	$(HANDOFF_MAKE) handoff-views

handoff-compare: handoff
	$(HANDOFF_MAKE) handoff-table

handoff-selftest: handoff
	$(HANDOFF_MAKE) handoff-planted

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Layout and netlist
$(HANDOFF_DIR)/tiler.gds: $(HANDOFF_FROM)/tiler.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tiler.v: $(HANDOFF_FROM)/tiler.v
	mkdir -p $(@D)
	cp $< $@

# Abstract, held against the database
$(HANDOFF_DIR)/tiler.lef: $(HANDOFF_FROM)/tiler.odb $(PROJECT_DIR)/flow/handoff_lef.tcl $(PROJECT_DIR)/flow/handoff_lef_check.tcl \
		$(PROJECT_DIR)/flow/pin_map.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,HANDOFF_ODB=$< \
		HANDOFF_RAW_LEF=$(HANDOFF_WORK)/tiler_raw.lef HANDOFF_LEF=$(HANDOFF_WORK)/tiler.lef)
	$(call handoff_session,handoff_lef_check.tcl,$(HANDOFF_WORK)/lef_check.log,HANDOFF_ODB=$< \
		HANDOFF_LEF=$(HANDOFF_WORK)/tiler.lef); status=$$?; grep -E '^(PASS|FAIL)  ' $(HANDOFF_WORK)/lef_check.log; exit $$status
	cp $(HANDOFF_WORK)/tiler.lef $@

# Parasitics
# ASAP7 has one set of extraction rules, so the maximum RC of the slow corner and
# the minimum RC of the fast corner are the same extraction.
$(HANDOFF_DIR)/tiler_ss.spef: $(HANDOFF_FROM)/tiler.def $(PROJECT_DIR)/flow/handoff_extract.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,handoff_extract.tcl,$(HANDOFF_WORK)/extract.log,$(EXTRACTION_TOOL_VARS) \
		HANDOFF_DEF=$< HANDOFF_SPEF=$(HANDOFF_WORK)/tiler.spef)
	cp $(HANDOFF_WORK)/tiler.spef $@

$(HANDOFF_DIR)/tiler_ff.spef: $(HANDOFF_DIR)/tiler_ss.spef
	cp $< $@

# Functional constraints as read after the tree, with the ports against the clock
# pins, read back at each corner alone
$(HANDOFF_DIR)/tiler_func.sdc: $(HANDOFF_FROM)/tiler.odb $(HANDOFF_SDC) $(PROJECT_DIR)/flow/handoff_sdc.tcl \
		$(PROJECT_DIR)/flow/handoff_sdc_check.tcl $(PROJECT_DIR)/flow/handoff_sdc_read.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,handoff_sdc.tcl,$(HANDOFF_WORK)/sdc.log,HANDOFF_ODB=$< HANDOFF_SDC=$(HANDOFF_SDC) \
		HANDOFF_RAW_SDC=$(HANDOFF_WORK)/tiler_func_raw.sdc HANDOFF_OUT=$(HANDOFF_WORK)/tiler_func.sdc)
	tclsh $(PROJECT_DIR)/flow/handoff_sdc_check.tcl $(HANDOFF_WORK)/tiler_func.sdc
	for corner in ss ff; do \
		$(call handoff_session,handoff_sdc_read.tcl,$(HANDOFF_WORK)/sdc_read_$$corner.log,HANDOFF_CORNER=$$corner \
			HANDOFF_ODB=$< HANDOFF_READ_SDC=$(HANDOFF_WORK)/tiler_func.sdc) || exit 1; \
		grep '^PASS  ' $(HANDOFF_WORK)/sdc_read_$$corner.log; \
	done
	cp $(HANDOFF_WORK)/tiler_func.sdc $@

# Timing models, one session a corner, from the constraints without their drivers
# The functional constraints have exactly one set_driving_cell line.
$(HANDOFF_WORK)/func_no_driver.sdc: $(HANDOFF_SDC) $(PROJECT_DIR)/flow/handoff_no_driver.tcl
	mkdir -p $(@D)
	tclsh $(PROJECT_DIR)/flow/handoff_no_driver.tcl $< $@ 1

$(HANDOFF_DIR)/tiler_func_%.lib: $(HANDOFF_FROM)/tiler.odb $(HANDOFF_WORK)/func_no_driver.sdc $(HANDOFF_DIR)/tiler_%.spef \
		$(PROJECT_DIR)/flow/handoff_liberty.tcl
	$(call handoff_session,handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log,HANDOFF_CORNER=$* HANDOFF_ODB=$< \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_no_driver.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/tiler_$*.spef \
		HANDOFF_LIB=$(HANDOFF_WORK)/tiler_func_$*.lib)
	cp $(HANDOFF_WORK)/tiler_func_$*.lib $@

# Port arcs of each model against flat timing of the block at the same corner
HANDOFF_COMPARE := $(HANDOFF_WORK)/compare

handoff-table: $(HANDOFF_COMPARE)/compare_ss.txt $(HANDOFF_COMPARE)/compare_ff.txt
	@cat $(HANDOFF_COMPARE)/compare_ss.txt
	@tail -n +2 $(HANDOFF_COMPARE)/compare_ff.txt

$(HANDOFF_COMPARE)/compare_%.txt: $(HANDOFF_DIR)/tiler_func_%.lib $(HANDOFF_DIR)/tiler_%.spef $(HANDOFF_FROM)/tiler.odb \
		$(HANDOFF_WORK)/func_no_driver.sdc $(PROJECT_DIR)/flow/handoff_compare.tcl
	mkdir -p $(@D)
	$(call handoff_session,handoff_compare.tcl,$(@D)/flat_$*.log,HANDOFF_CORNER=$* HANDOFF_COMPARE_DIR=$(@D) \
		HANDOFF_ODB=$(HANDOFF_FROM)/tiler.odb HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_no_driver.sdc \
		HANDOFF_SPEF=$(HANDOFF_DIR)/tiler_$*.spef)
	$(call handoff_session,handoff_compare.tcl,$(@D)/model_$*.log,HANDOFF_CORNER=$* HANDOFF_COMPARE_DIR=$(@D) \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_no_driver.sdc HANDOFF_MODEL_LIB=$<)

# Each check of the hand-off must fail once on a planted fault: a second driver
# line, the writer's own abstract, an abstract with tri_ready moved up four tracks
# and one with clk on M6, a triangle port timed from a register, the writer's own
# constraints read with the fast libraries, and vias left without their resistance
HANDOFF_PLANTED := $(HANDOFF_WORK)/planted

handoff-planted: $(HANDOFF_DIR)/tiler.lef $(HANDOFF_DIR)/tiler_func.sdc
	@mkdir -p $(HANDOFF_PLANTED)
	@{ cat $(HANDOFF_SDC); echo 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]'; } > $(HANDOFF_PLANTED)/two_drivers.sdc
	@! tclsh $(PROJECT_DIR)/flow/handoff_no_driver.tcl $(HANDOFF_PLANTED)/two_drivers.sdc $(HANDOFF_PLANTED)/no_driver.sdc 1 \
		> $(HANDOFF_PLANTED)/no_driver.log 2>&1
	@grep '^FAIL  constraints without drivers: 2 set_driving_cell lines where 1' $(HANDOFF_PLANTED)/no_driver.log
	@! $(call handoff_session,handoff_lef_check.tcl,$(HANDOFF_PLANTED)/lef_check.log,HANDOFF_ODB=$(HANDOFF_FROM)/tiler.odb \
		HANDOFF_LEF=$(HANDOFF_WORK)/tiler_raw.lef) > /dev/null
	@grep '^FAIL  LEF pin access: [1-9]' $(HANDOFF_PLANTED)/lef_check.log
	@awk '/^  PIN tri_ready$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 0.192; $$5 += 0.192; pin = 0} {print}' \
		$(HANDOFF_WORK)/tiler.lef > $(HANDOFF_PLANTED)/moved_pin.lef
	@! cmp -s $(HANDOFF_WORK)/tiler.lef $(HANDOFF_PLANTED)/moved_pin.lef
	@! $(call handoff_session,handoff_lef_check.tcl,$(HANDOFF_PLANTED)/moved_pin.log,HANDOFF_ODB=$(HANDOFF_FROM)/tiler.odb \
		HANDOFF_LEF=$(HANDOFF_PLANTED)/moved_pin.lef) > /dev/null
	@grep '^FAIL  LEF pin map: .* moved 1 (tri_ready), on another layer 0,' $(HANDOFF_PLANTED)/moved_pin.log
	@sed '/^  PIN clk$$/,/^  END clk$$/s/LAYER M5 ;/LAYER M6 ;/' $(HANDOFF_WORK)/tiler.lef > $(HANDOFF_PLANTED)/pin_layer.lef
	@! cmp -s $(HANDOFF_WORK)/tiler.lef $(HANDOFF_PLANTED)/pin_layer.lef
	@! $(call handoff_session,handoff_lef_check.tcl,$(HANDOFF_PLANTED)/pin_layer.log,HANDOFF_ODB=$(HANDOFF_FROM)/tiler.odb \
		HANDOFF_LEF=$(HANDOFF_PLANTED)/pin_layer.lef) > /dev/null
	@grep '^FAIL  LEF pin map: .* moved 0, on another layer 1 (clk M6),' $(HANDOFF_PLANTED)/pin_layer.log
	@sed '0,/^\(set_output_delay .*\) \(\[get_ports {tri_ready}\]\)$$/s//\1 -reference_pin [get_pins {u_port_register\/CLK}] \2/' \
		$(HANDOFF_DIR)/tiler_func.sdc > $(HANDOFF_PLANTED)/tiler_func.sdc
	@! cmp -s $(HANDOFF_DIR)/tiler_func.sdc $(HANDOFF_PLANTED)/tiler_func.sdc
	@! tclsh $(PROJECT_DIR)/flow/handoff_sdc_check.tcl $(HANDOFF_PLANTED)/tiler_func.sdc > $(HANDOFF_PLANTED)/sdc_check.log
	@grep '^FAIL  hand-off constraints: .* 1 at a register' $(HANDOFF_PLANTED)/sdc_check.log
	@! $(call handoff_session,handoff_sdc_read.tcl,$(HANDOFF_PLANTED)/sdc_read.log,HANDOFF_CORNER=ff \
		HANDOFF_ODB=$(HANDOFF_FROM)/tiler.odb HANDOFF_READ_SDC=$(HANDOFF_WORK)/tiler_func_raw.sdc) > /dev/null
	@grep -m1 'Error: tiler_func_raw.sdc' $(HANDOFF_PLANTED)/sdc_read.log
	@! grep '^PASS  ' $(HANDOFF_PLANTED)/sdc_read.log
	@! $(call handoff_session,handoff_extract.tcl,$(HANDOFF_PLANTED)/extract.log,$(EXTRACTION_TOOL_VARS) \
		LAYER_PARASITICS_FILE=/dev/null HANDOFF_DEF=$(HANDOFF_FROM)/tiler.def HANDOFF_SPEF=$(HANDOFF_PLANTED)/tiler.spef) > /dev/null
	@grep '^Error: V1 has no resistance' $(HANDOFF_PLANTED)/extract.log

# Both grades' abstracts must share one footprint: outline, pins, layers and pin
# shapes. The check must fail once tri_ready moves up four tracks in one of them.
FOOTPRINT_LEFS := $(foreach grade,$(GRADES),$(call grade_build,$(grade))/handoff/tiler.lef)
FOOTPRINT_PLANTED := $(PROJECT_DIR)/build/footprint

.PHONY: footprint-check footprint-check-selftest

footprint-check:
	python3 $(PROJECT_DIR)/flow/lef_footprint.py $(FOOTPRINT_LEFS)

footprint-check-selftest:
	@mkdir -p $(FOOTPRINT_PLANTED)
	@awk '/^  PIN tri_ready$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 0.192; $$5 += 0.192; pin = 0} {print}' \
		$(lastword $(FOOTPRINT_LEFS)) > $(FOOTPRINT_PLANTED)/moved_pin.lef
	@! cmp -s $(lastword $(FOOTPRINT_LEFS)) $(FOOTPRINT_PLANTED)/moved_pin.lef
	@! python3 $(PROJECT_DIR)/flow/lef_footprint.py $(firstword $(FOOTPRINT_LEFS)) $(FOOTPRINT_PLANTED)/moved_pin.lef \
		> $(FOOTPRINT_PLANTED)/moved_pin.log
	@cat $(FOOTPRINT_PLANTED)/moved_pin.log
	@grep -q '^FAIL  footprint: 1 pins with other shapes or directions (tri_ready)' $(FOOTPRINT_PLANTED)/moved_pin.log
