# Design settings of tiler for OpenROAD-flow-scripts
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = tiler
export DESIGN_NICKNAME = tiler
export PLATFORM = asap7

# Netlist and constraints
# Synthesis runs outside the flow, and its netlist and a copy of the functional SDC
# are put in place as the flow's first results.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/tiler.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan
# The core holds the first synthesis at 53% utilization in a 1.4:1 rectangle:
# (7,442 um2 of cells + 2,528 um2 of SRAMs) / 0.53 = 18,812 um2, or 162.3 x 115.9 um.
# That is rounded to 3,005 sites by 429 rows, 162.27 x 115.83 um, and the die adds
# 2.16 um all round.
export FIRST_SYNTH_CELL_AREA = 7442
export CORE_AREA = 2.16 2.16 164.43 117.99
export DIE_AREA = 0 0 166.59 120.15
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
