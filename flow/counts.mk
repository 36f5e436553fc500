# Cell, clock tree and power counts of a routed layout, included after flow/flow.mk

# Final views (tiler.odb, tiler.def, tiler.spef), this build's or another's
COUNTS_VIEWS ?= $(FINAL_DIR)
COUNTS_DIR := $(GRADE_BUILD)/counts
COUNTS_THREADS := 2
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

counts_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(COUNTS_DIR)/session GRADE=$(GRADE) \
	$(FLOW_TOOL_VARS) NUM_CORES=$(COUNTS_THREADS) run

# $(call layout_counts,LAYOUT,CORNER,REPORT,LOG)
layout_counts = $(counts_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/layout_counts.tcl RUN_LOG_NAME_STEM=counts_$(2) COUNTS_LAYOUT=$(1) \
	COUNTS_CORNER=$(2) COUNTS_SDC=$(FUNC_SDC) COUNTS_SPEF=$(COUNTS_VIEWS)/tiler.spef COUNTS_REPORT=$(3) > $(4) 2>&1

.PHONY: layout-counts power-breakdown power-groups layout-counts-selftest gate-timing path-classes

# Enable slack of every clock gate and the SRAMs' read and input timing, each
# corner in a session of its own
gate-timing:
	@mkdir -p $(COUNTS_DIR)
	@for corner in ss ff; do \
		$(counts_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/gate_timing.tcl RUN_LOG_NAME_STEM=gates_$$corner \
			GATE_CORNER=$$corner GATE_LAYOUT=$(COUNTS_VIEWS)/tiler.odb GATE_SDC=$(FUNC_SDC) GATE_SPEF=$(COUNTS_VIEWS)/tiler.spef \
			GATE_REPORT=$(COUNTS_DIR)/gates_$$corner.txt > $(COUNTS_DIR)/gates_$$corner.log 2>&1 \
			|| { grep -m1 '^Error' $(COUNTS_DIR)/gates_$$corner.log || tail -5 $(COUNTS_DIR)/gates_$$corner.log; exit 1; }; \
		cat $(COUNTS_DIR)/gates_$$corner.txt; \
	done

# Both corners, each in a session of its own
layout-counts:
	@mkdir -p $(COUNTS_DIR)
	@rm -f $(COUNTS_DIR)/layout_counts.txt
	@for corner in ss ff; do \
		$(call layout_counts,$(COUNTS_VIEWS)/tiler.odb,$$corner,$(COUNTS_DIR)/counts_$$corner.txt,$(COUNTS_DIR)/counts_$$corner.log) \
			|| { grep -m1 '^Error' $(COUNTS_DIR)/counts_$$corner.log || tail -5 $(COUNTS_DIR)/counts_$$corner.log; exit 1; }; \
	done
	@cat $(COUNTS_DIR)/counts_ss.txt $(COUNTS_DIR)/counts_ff.txt > $(COUNTS_DIR)/layout_counts.txt
	@cat $(COUNTS_DIR)/layout_counts.txt

# The sign-off's power at the workload, from its report
power-breakdown:
	@mkdir -p $(COUNTS_DIR)
	@python3 $(PROJECT_DIR)/flow/power_breakdown.py $(SIGNOFF_REPORT) > $(COUNTS_DIR)/power_breakdown.txt; \
		status=$$?; cat $(COUNTS_DIR)/power_breakdown.txt; exit $$status

# Power of each cell class at TT, an estimate with the activity that a sign-off run
# wrote for the workload. It runs in the open tool, as the sign-off's power does,
# and takes about 7 minutes.
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_THREADS := 3
POWER_TOOL_VARS := OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(POWER_THREADS)

power-groups:
	@mkdir -p $(COUNTS_DIR)
	@$(counts_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/power_groups.tcl RUN_LOG_NAME_STEM=power_groups $(POWER_TOOL_VARS) \
		POWER_DEF=$(COUNTS_VIEWS)/tiler.def POWER_SDC=$(FUNC_SDC) \
		POWER_SPEF=$(COUNTS_VIEWS)/tiler.spef POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(COUNTS_DIR)/power_groups.txt \
		> $(COUNTS_DIR)/power_groups.log 2>&1 || { grep -m1 '^Error' $(COUNTS_DIR)/power_groups.log || tail -5 $(COUNTS_DIR)/power_groups.log; exit 1; }
	@cat $(COUNTS_DIR)/power_groups.txt

# Each must fail once: the counts on a layout whose clk pin drives nothing, and the
# breakdown on a report without its power figures
COUNTS_PLANTED := $(COUNTS_DIR)/planted

layout-counts-selftest:
	@mkdir -p $(COUNTS_PLANTED)
	@sed '/^NETS /,/^END NETS/s/^\(    - clk ( PIN clk )\)[^+]*/\1 /' $(COUNTS_VIEWS)/tiler.def > $(COUNTS_PLANTED)/no_clock.def
	@! cmp -s $(COUNTS_VIEWS)/tiler.def $(COUNTS_PLANTED)/no_clock.def
	@! $(call layout_counts,$(COUNTS_PLANTED)/no_clock.def,ss,$(COUNTS_PLANTED)/no_clock.txt,$(COUNTS_PLANTED)/no_clock.log)
	@grep '^Error: layout counts: no clock net on port clk$$' $(COUNTS_PLANTED)/no_clock.log
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"] = {key: value for key, value in report["figures"].items() if not key.endswith("power_mw")}; \
		json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_REPORT) $(COUNTS_PLANTED)/no_power.json
	@! python3 $(PROJECT_DIR)/flow/power_breakdown.py $(COUNTS_PLANTED)/no_power.json > $(COUNTS_PLANTED)/no_power.log 2>&1
	@grep '^Error: power breakdown: .*power_mw' $(COUNTS_PLANTED)/no_power.log

# Worst setup and hold slack by class of path, each corner in a session of its own
path-classes:
	@mkdir -p $(COUNTS_DIR)
	@for corner in ss ff; do \
		$(counts_session) RUN_SCRIPT=$(PROJECT_DIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=classes_$$corner \
			CLASS_CORNER=$$corner CLASS_LAYOUT=$(COUNTS_VIEWS)/tiler.odb CLASS_SDC=$(FUNC_SDC) CLASS_SPEF=$(COUNTS_VIEWS)/tiler.spef \
			CLASS_REPORT=$(COUNTS_DIR)/classes_$$corner.txt > $(COUNTS_DIR)/classes_$$corner.log 2>&1 \
			|| { grep -m1 '^Error' $(COUNTS_DIR)/classes_$$corner.log || tail -5 $(COUNTS_DIR)/classes_$$corner.log; exit 1; }; \
		cat $(COUNTS_DIR)/classes_$$corner.txt; \
	done
