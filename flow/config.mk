# Design settings of tiler for OpenROAD-flow-scripts
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/grades.mk

export DESIGN_NAME = tiler
export DESIGN_NICKNAME = tiler
export PLATFORM = asap7

# Netlist and constraints
# Synthesis runs outside the flow, and its netlist and a copy of the functional SDC
# are put in place as the flow's first results. The flow drops SDC_FILE after the
# floorplan, so the hooks that read the constraints again take PROJECT_SDC.
export SYNTH_NETLIST_FILES = $(GRADE_BUILD)/flow/synth/tiler.v
export SDC_FILE = $(GRADE_SDC)
export PROJECT_SDC = $(GRADE_SDC)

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
# The core holds the synthesis of the current RTL at 53% utilization in a 1.4:1
# rectangle: (7,905 um2 of cells + 2,528 um2 of SRAMs) / 0.53 = 19,685 um2, or
# 166.0 x 118.6 um. That is rounded to 3,074 sites by 439 rows, 166.00 x 118.53 um,
# and the die adds 2.16 um all round.
export FIRST_SYNTH_CELL_AREA = 7905
export CORE_AREA = 2.16 2.16 168.156 120.69
export DIE_AREA = 0 0 170.316 122.85
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Pins
# Every signal pin is fixed from the map of release 1.0's abstract. The layers
# still go to the flow's pin placer, which then finds nothing to place.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_MAP = $(FLOW_DIR)/pin_map.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells
# Both grades place the clusters of the committed plan, made by make spare-plan
# from the 1.2 GHz grade's global placement, so that their base layers hold the
# same spares.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_SITES = $(FLOW_DIR)/spare_sites.tcl

# Port registers stand within these distances of their pins, in um by interface.
# The stage stamps do not follow this value, so after lowering it the placement
# must be made again.
export PORT_REGISTER_DISTANCES = tri_* 40 m_axi_* 40 s_axil_*,irq 280
export POST_RESIZE_TCL = $(FLOW_DIR)/port_placement.tcl

# Clock tree
# Timing repair waits for POST_CTS_TCL, which reads the constraints again once the
# port delays can refer to the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of LVT buffers, because an RVT BUFx12 takes about 45 ps a level at
# SS even when lightly loaded, and seven such levels gave 336 ps of insertion. SLVT
# buffers would save about 35 ps more but draw about 0.9 mW more clock power at TT.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Timing repair, after the tree and after global routing
# The SRAMs ask for about 50 ps of hold on every input at both corners.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# Repair must keep the port buffers: the last build lost the input buffers of
# m_axi_awready and m_axi_wready, which then met logic straight from the pins.
export SKIP_BUFFER_REMOVAL = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pin_guards.tcl

# Final views
# The platform has no layout of the fake register file, so the merge leaves it empty.
export GDS_ALLOW_EMPTY = fake.*
