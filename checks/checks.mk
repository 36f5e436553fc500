# The project's own sign-off checks, beside the sign-off command
# Include after flow/flow.mk. Each check prints one PASS or FAIL line and fails
# the make call on FAIL or when it has no verdict.

include $(PROJECT_DIR)/tools/checks.mk

CHECKS_DIR := $(PROJECT_DIR)/checks
CHECKS_BUILD := $(GRADE_BUILD)/checks
CHECK_THREADS ?= 4

# Inputs: the routed views once they exist, else the placed ones
CHECK_VIEWS ?= $(FLOW_BUILD)/final
CHECK_DEF ?= $(firstword $(wildcard $(CHECK_VIEWS)/tiler.def) $(PLACE_DIR)/tiler.def)
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_VIEWS)/tiler.v) $(PLACE_DIR)/tiler.v)
CHECK_SPEF ?= $(wildcard $(CHECK_VIEWS)/tiler.spef)
TIMING_LAYOUT ?= $(CHECK_DEF)
# The closed database just before Vt recovery, and the final one
VT_BEFORE ?= $(ECO_RESULTS)/6_final.def
VT_AFTER ?= $(CHECK_DEF)

KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TT_LIBS := $(wildcard $(KIT_LIBS)/asap7sc7p5t_*VT_TT_nldm_2*.lib*) \
	$(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/fakeram7_256x32.lib
MACRO_MODELS := $(PROJECT_DIR)/tb/macros/fakeregfile_128x64.sv $(PROJECT_DIR)/tb/macros/fakeram7_256x32.sv
CELL_MODELS := $(CHECKS_BUILD)/cells.v

# A layout session in the flow's environment, logged in build/checks
check_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(CHECKS_BUILD)/session GRADE=$(GRADE) \
	$(FLOW_TOOL_VARS) NUM_CORES=$(CHECK_THREADS) CHECKS_DIR=$(CHECKS_DIR) run

# Run a check into its log, print its verdict, and fail without a PASS line: $(call verdict,NAME,LOG)
verdict = status=$$?; grep -E '^(PASS|FAIL)  ' $(2) || echo "FAIL  $(1): no verdict, see $(2)"; \
	test $$status -eq 0 && grep -q '^PASS  ' $(2)

# A self-test passes when its check fails on the bad input with the given line: $(call expect_failure,LOG,PATTERN)
expect_failure = status=$$?; grep -E '^(PASS|FAIL)  ' $(1); \
	test $$status -ne 0 && grep -qE '$(2)' $(1)

OWN_CHECKS := scan-shift reset-outputs reset-edge-check bank-zero-check vt-mix clock-skew floorplan-final spare-check-final
OWN_SELFTESTS := scan-shift-selftest reset-outputs-selftest reset-edge-check-selftest bank-zero-check-selftest vt-mix-selftest clock-skew-selftest

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(OWN_SELFTESTS) offset-paths port-slacks

# Every check runs, and the call fails if any of them failed
CHECKS_MAKE ?= $(MAKE) --no-print-directory

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(CHECKS_MAKE) $$check || status=1; done; exit $$status

own-checks-selftest:
	@status=0; for check in $(OWN_SELFTESTS); do $(CHECKS_MAKE) $$check || status=1; done; exit $$status

$(CELL_MODELS): $(CHECKS_DIR)/cell_models.py $(KIT_MODELS)
	mkdir -p $(CHECKS_BUILD)
	python3 $< --output $@ $(KIT_MODELS)

# Scan shift through every chain of the netlist
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/scan
	@python3 $(CHECKS_DIR)/scan_chains.py $(CHECK_DEF) --output $(CHECKS_BUILD)/scan/chains.f \
		|| { echo "FAIL  scan shift: chains not traced in $(CHECK_DEF)"; false; }
	@$(call check_netlist_simulation,scan_shift_tb,$(CHECKS_DIR)/scan_shift_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS),$(CHECKS_BUILD)/scan/cache,$(CHECKS_BUILD)/scan/chains.f) \
		> $(CHECKS_BUILD)/scan/run.log 2>&1; $(call verdict,scan shift,$(CHECKS_BUILD)/scan/run.log)

# The same with one scan flop's SI on its own QN
scan-shift-selftest: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/scan-selftest
	@python3 $(CHECKS_DIR)/scan_chains.py $(CHECK_DEF) --output $(CHECKS_BUILD)/scan-selftest/chains.f
	@python3 $(CHECKS_DIR)/break_chain.py $(CHECK_NETLIST) --output $(CHECKS_BUILD)/scan-selftest/broken.v
	@$(call check_netlist_simulation,scan_shift_tb,$(CHECKS_DIR)/scan_shift_tb.sv $(CHECKS_BUILD)/scan-selftest/broken.v $(CELL_MODELS) $(MACRO_MODELS),$(CHECKS_BUILD)/scan-selftest/cache,$(CHECKS_BUILD)/scan-selftest/chains.f) \
		> $(CHECKS_BUILD)/scan-selftest/run.log 2>&1; $(call expect_failure,$(CHECKS_BUILD)/scan-selftest/run.log,^FAIL  scan shift: 1 of 16 chains wrong)

# Control outputs known after every reset, on the RTL and on the netlist
reset-outputs: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/reset
	@status=0; \
	$(call check_simulation,reset_tb,$(CHECKS_DIR)/reset_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(wildcard $(PROJECT_DIR)/tb/cells/*.sv),$(CHECKS_BUILD)/reset/cache-rtl,,+design=RTL) \
		> $(CHECKS_BUILD)/reset/rtl.log 2>&1; $(call verdict,reset outputs,$(CHECKS_BUILD)/reset/rtl.log) || status=1; \
	$(call check_netlist_simulation,reset_tb,$(CHECKS_DIR)/reset_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS),$(CHECKS_BUILD)/reset/cache-netlist,,+design=netlist) \
		> $(CHECKS_BUILD)/reset/netlist.log 2>&1; $(call verdict,reset outputs,$(CHECKS_BUILD)/reset/netlist.log) || status=1; \
	exit $$status

# The RTL with the reset of s_axil_bvalid removed
PLANTED_RTL := $(CHECKS_BUILD)/reset-selftest/axil_regs.sv
reset-outputs-selftest:
	@mkdir -p $(CHECKS_BUILD)/reset-selftest
	@sed "0,/s_axil_bvalid  *<= 1'b0;/{//d}" $(PROJECT_DIR)/rtl/axil_regs.sv > $(PLANTED_RTL)
	@! cmp -s $(PROJECT_DIR)/rtl/axil_regs.sv $(PLANTED_RTL)
	@$(call check_simulation,reset_tb,$(CHECKS_DIR)/reset_tb.sv $(subst $(PROJECT_DIR)/rtl/axil_regs.sv,$(PLANTED_RTL),$(RTL_FILES)) $(MACRO_MODELS) $(wildcard $(PROJECT_DIR)/tb/cells/*.sv),$(CHECKS_BUILD)/reset-selftest/cache,,+design=RTL) \
		> $(CHECKS_BUILD)/reset-selftest/run.log 2>&1; $(call expect_failure,$(CHECKS_BUILD)/reset-selftest/run.log,^FAIL  reset outputs:.* s_axil_bvalid)

# Vt mix by cell count and TT leakage, before and after Vt recovery
vt-mix:
	@mkdir -p $(CHECKS_BUILD)/vt
	@python3 $(CHECKS_DIR)/vt_mix.py --before $(VT_BEFORE) --after $(VT_AFTER) --lib $(TT_LIBS) \
		> $(CHECKS_BUILD)/vt/report.txt 2>&1; $(call verdict,Vt mix,$(CHECKS_BUILD)/vt/report.txt)

# The same with every logic cell turned into SLVT
vt-mix-selftest:
	@mkdir -p $(CHECKS_BUILD)/vt-selftest
	@sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(VT_AFTER) > $(CHECKS_BUILD)/vt-selftest/all_slvt.def
	@python3 $(CHECKS_DIR)/vt_mix.py --before $(VT_AFTER) --after $(CHECKS_BUILD)/vt-selftest/all_slvt.def --lib $(TT_LIBS) \
		> $(CHECKS_BUILD)/vt-selftest/report.txt 2>&1; $(call expect_failure,$(CHECKS_BUILD)/vt-selftest/report.txt,^FAIL  Vt mix: SLVT)

# Insertion delay and skew per clock and interface, at SS and FF
# Registers under [[timing.offset]] in the sign-off configuration are held to
# OFFSET_SKEW_PERCENT of the period around the mean of their entry and interface.
OFFSET_SKEW_PERCENT ?= 5
SKEW_CHECK = $(check_session) RUN_SCRIPT=$(CHECKS_DIR)/clock_skew.tcl CHECK_NAME="clock skew" \
	CHECK_LAYOUT=$(TIMING_LAYOUT) CHECK_SPEF=$(CHECK_SPEF) CHECK_CONFIG=$(PROJECT_DIR)/$(SIGNOFF_CONFIG) \
	CHECK_ROOT=$(PROJECT_DIR) CHECK_OFFSET_PERCENT=$(OFFSET_SKEW_PERCENT)

clock-skew:
	@mkdir -p $(CHECKS_BUILD)/skew
	@$(SKEW_CHECK) CHECK_SDC=$(FUNC_SDC) \
		> $(CHECKS_BUILD)/skew/report.log 2>&1; $(call verdict,clock skew,$(CHECKS_BUILD)/skew/report.log)

# The same with 100 ps more clock wire delay at one triangle input register
PLANTED_SDC := $(CHECKS_BUILD)/skew-selftest/func_planted.sdc
clock-skew-selftest:
	@mkdir -p $(CHECKS_BUILD)/skew-selftest
	@{ cat $(FUNC_SDC); \
	echo 'set planted_pin [lindex [get_fanout -from [get_ports tri_valid] -endpoints_only -flat] 0]'; \
	echo 'set planted_clock_pin [get_pins -of_objects [get_cells -of_objects $$planted_pin] -filter "is_clock"]'; \
	echo 'set planted_driver [get_pins -of_objects [get_nets -of_objects $$planted_clock_pin] -filter "direction == output"]'; \
	echo 'foreach planted_scene {slow fast} {'; \
	echo '  set_assigned_delay -net -scene $$planted_scene -from $$planted_driver -to $$planted_clock_pin 100'; \
	echo '}'; } > $(PLANTED_SDC)
	@$(SKEW_CHECK) CHECK_SDC=$(PLANTED_SDC) \
		> $(CHECKS_BUILD)/skew-selftest/report.log 2>&1; $(call expect_failure,$(CHECKS_BUILD)/skew-selftest/report.log,^FAIL  clock skew: .*tri_ (mean|offset[0-9]+) at )

# Floorplan and scan targets on the latest layout
floorplan-final:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@$(check_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl $(PICTURE_TOOL_VARS) DEF_FILE=$(CHECK_DEF) \
		SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED))) SCAN_BALANCE=$(SCAN_BALANCE) \
		> $(CHECKS_BUILD)/floorplan/report.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(CHECKS_BUILD)/floorplan/report.log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q '^floorplan check: all passed' $(CHECKS_BUILD)/floorplan/report.log; then \
		echo "PASS  floorplan: every target held on $(CHECK_DEF)"; \
	else echo "FAIL  floorplan: see $(CHECKS_BUILD)/floorplan/report.log"; false; fi

# Spare cells on the latest layout
spare-check-final:
	@mkdir -p $(CHECKS_BUILD)/spares
	@$(check_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/check_spares.tcl $(PICTURE_TOOL_VARS) DEF_FILE=$(CHECK_DEF) \
		SPARE_SYNTH_NETLIST=$(SYNTH_DIR)/tiler.v SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED))) \
		> $(CHECKS_BUILD)/spares/report.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(CHECKS_BUILD)/spares/report.log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q '^spare check: all passed' $(CHECKS_BUILD)/spares/report.log; then \
		echo "PASS  spares: every rule held on $(CHECK_DEF)"; \
	else echo "FAIL  spares: see $(CHECKS_BUILD)/spares/report.log"; false; fi

# Worst port slack per interface at SS and FF, a report for the integration notes.
# It times the final views with the sign-off's own extraction and the constraints as
# the sign-off wrote them back, one corner a session.
PORT_SIGNOFF ?= $(SIGNOFF_OUT)

port-slacks:
	@mkdir -p $(CHECKS_BUILD)/ports
	@for corner in slow:SS fast:FF; do \
		name=$${corner%%:*}; short=$${corner##*:}; \
		$(check_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/port_slacks.tcl PORT_CORNER=$$name \
			PORT_LAYOUT=$(CHECK_DEF) PORT_SPEF=$(PORT_SIGNOFF)/parasitics/$$short.spef \
			PORT_SDC=$(PORT_SIGNOFF)/timing/func/$$short/effective.sdc PORT_SDC_NS=1 \
			> $(CHECKS_BUILD)/ports/$$name.log 2>&1 || { tail -5 $(CHECKS_BUILD)/ports/$$name.log; exit 1; }; \
	done
	@grep -h '^slack ' $(CHECKS_BUILD)/ports/slow.log $(CHECKS_BUILD)/ports/fast.log

# Paths into and out of the registers on the early clock branches, a report
offset-paths:
	@mkdir -p $(CHECKS_BUILD)/offset
	@$(check_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/offset_paths.tcl CHECK_NAME="offset paths" \
		CHECK_LAYOUT=$(TIMING_LAYOUT) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CHECK_SPEF) \
		> $(CHECKS_BUILD)/offset/report.log 2>&1 || { tail -20 $(CHECKS_BUILD)/offset/report.log; false; }
	@sed -n '/^group /,/^parasitics:/p' $(CHECKS_BUILD)/offset/report.log
