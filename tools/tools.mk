# Tool commands of the flow. Only this folder names the tools.

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
PICTURE_EXE := openroad

# Thread counts are fixed, because the router's results depend on them.
SYNTH_THREADS := 4
LAYOUT_THREADS := 8

# Synthesis: $(call synthesize,OUTPUT_FOLDER,SDC,SOURCES)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl $(1) $(2) $(3) \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }

# Equivalence of a netlist with the RTL: $(call equivalence,FOLDER,NETLIST,STAGES,SOURCES)
equivalence = $(PROJECT_DIR)/tools/equiv.sh $(1) $(2) $(3) $(4)

# Layout steps in the flow's environment
# The router's own settings come in through the platform's hook, which they source.
LAYOUT_HOOKS := $(PROJECT_DIR)/tools/layout_hooks.tcl
FLOW_TOOL_VARS := OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) PLATFORM_TCL=$(LAYOUT_HOOKS)
PICTURE_TOOL_VARS := OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) QT_QPA_PLATFORM=offscreen

# The hand-off SPEF is extracted in the open tool, as the sign-off extracts it
EXTRACTION_TOOL_VARS := OPENROAD_EXE=$(shell command -v $(PICTURE_EXE))
