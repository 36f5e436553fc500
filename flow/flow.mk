# Synthesis, floorplan and placement of tiler
# Include from the project's Makefile. Every stage keeps its database in build/flow,
# and a later call starts again from the first stage whose inputs changed.

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(PROJECT_DIR)/build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
PLACE_DIR := $(FLOW_BUILD)/place
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/tiler/base
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
FUNC_SDC := $(PROJECT_DIR)/constraints/func.sdc

# The platform sets its own list of barred cells, so ours goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates are placed
# only by our scripts.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	$(FLOW_TOOL_VARS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The flow tracks its own scripts but not the hooks or the design settings, so a
# stage whose hook or settings changed loses its database and runs again, with
# every stage after it.
restart_after = for hook in $(2); do \
	if [ $(FLOW_RESULTS)/$(1) -ot $$hook ]; then rm -f $(FLOW_RESULTS)/$(1); fi; done

.PHONY: synth floorplan place floorplan-check floorplan-check-selftest early-signoff equivalence

# Synthesis
synth: $(FLOW_RESULTS)/1_2_yosys.v

$(SYNTH_DIR)/tiler.v: $(RTL_FILES) $(PROJECT_DIR)/design.json $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))
	python3 $(PROJECT_DIR)/tools/cell_counts.py $(SYNTH_DIR)/cells_by_module.txt > $(SYNTH_DIR)/cell_counts.rst

# The flow is told never to remake its synthesis results, so it would not see a new
# netlist either: its first database goes, and every later stage follows.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/tiler.v
	mkdir -p $(FLOW_RESULTS)
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

# Floorplan, SRAMs, taps, power grid and scan flops
floorplan: synth
	$(call restart_after,2_1_floorplan.odb,$(addprefix $(PROJECT_DIR)/flow/,config.mk floorplan.tcl scan_swap.tcl))
	$(FLOW) floorplan

# Placement, then the placed DEF, netlist and timing, and a picture
place: floorplan
	$(call restart_after,3_1_place_gp_skip_io.odb,$(PROJECT_DIR)/flow/scan_stitch.tcl)
	$(call restart_after,3_2_place_iop.odb,$(PROJECT_DIR)/flow/pins.tcl)
	$(FLOW) place
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk $(PLACE_DIR)/tiler.png

$(PLACE_DIR)/tiler.def: $(FLOW_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/placed_report.tcl
	mkdir -p $(PLACE_DIR)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/placed_report.tcl PLACE_DIR=$(PLACE_DIR) > $(PLACE_DIR)/report.log 2>&1
	head -4 $(PLACE_DIR)/timing.txt

$(PLACE_DIR)/tiler.png: $(PLACE_DIR)/tiler.def $(PROJECT_DIR)/flow/picture.tcl
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl $(PICTURE_TOOL_VARS) \
		DEF_FILE=$(PLACE_DIR)/tiler.def IMAGE_FILE=$(PLACE_DIR)/tiler.png > $(PLACE_DIR)/picture.log 2>&1

# Floorplan targets held against the placed design and the flow's settings
floorplan-check: place
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl $(PICTURE_TOOL_VARS) \
		DEF_FILE=$(PLACE_DIR)/tiler.def

# The check must fail once a triangle pin is moved to the east edge
floorplan-check-selftest: place
	python3 $(PROJECT_DIR)/flow/move_pin.py $(PLACE_DIR)/tiler.def tri_valid east > $(PLACE_DIR)/moved_pin.def
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl $(PICTURE_TOOL_VARS) \
		DEF_FILE=$(PLACE_DIR)/moved_pin.def > $(PLACE_DIR)/moved_pin.log 2>&1 || true
	grep "pin sides" $(PLACE_DIR)/moved_pin.log
	grep -q "^FAIL  pin sides: 1 misplaced tri_valid (not west)" $(PLACE_DIR)/moved_pin.log

early-signoff: place
	cd $(PROJECT_DIR) && signoff run signoff/tiler.toml -j 4 --early $(PLACE_DIR)/tiler.def --out $(FLOW_BUILD)/signoff-early

equivalence: place
	$(call equivalence,$(FLOW_BUILD)/equivalence,$(PLACE_DIR)/tiler.v,$(SYNTH_DIR)/stages,$(RTL_FILES))
