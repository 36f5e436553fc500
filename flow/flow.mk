# Synthesis, layout and sign-off of tiler
# Include from the project's Makefile. Every stage keeps its database in build/flow,
# and a later call starts again from the first stage whose inputs changed.

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/grades.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(GRADE_BUILD)/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
PLACE_DIR := $(FLOW_BUILD)/place
ROUTE_DIR := $(FLOW_BUILD)/route
FINAL_DIR := $(FLOW_BUILD)/final
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/tiler/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/tiler/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/tiler/base
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
FUNC_SDC := $(GRADE_SDC)

# The platform sets its own list of barred cells, so ours goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates are placed
# only by our scripts. The weak xp cells stay barred except the hold buffers HB1 to
# HB4, which give every port input the hold delay of its capture flop's insertion.
WEAK_CELLS := A2O1A1Ixp A2O1A1O1Ixp AOI*xp HAxp INVxp MAJIxp NAND*xp NOR*xp O2A1O1Ixp OAI*xp XNOR2xp XOR2xp
FLOW_DONT_USE := *x1p*_ASAP7* $(addsuffix *_ASAP7*,$(WEAK_CELLS)) SDF* ICG* DFFHQx4* DFFLQ*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) GRADE=$(GRADE) \
	$(FLOW_TOOL_VARS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Stage restarts
# The flow by itself compares file dates and does not track the hooks. Each stage,
# the post-route stages and the final views included, has a stamp of its settings,
# the content of its inputs and the stamp of the stage whose results it takes. A
# stage whose stamp changed loses its results, with every stage after it, and a
# kept result is dated forward only where an input of its stage is newer.
STAGE_SETTINGS := SYNTH_NETLIST_FILES PLATFORM ASAP7_USE_VT ADDITIONAL_LEFS ADDITIONAL_LIBS \
	DONT_USE_CELLS LAYER_PARASITICS_FILE CORNERS CORE_AREA DIE_AREA POST_FLOORPLAN_TCL \
	MACRO_PLACEMENT_TCL TAPCELL_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_TCL \
	PLACE_DENSITY POST_GLOBAL_PLACE_SKIP_IO_TCL IO_PLACER_H IO_PLACER_V PIN_MAP PRE_IO_PLACEMENT_TCL \
	GLOBAL_PLACEMENT_ARGS POST_GLOBAL_PLACE_TCL SPARE_SITES POST_RESIZE_TCL PRE_CTS_TCL POST_CTS_TCL PROJECT_SDC \
	SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST CTS_ARGS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	TNS_END_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PRE_GLOBAL_ROUTE_TCL \
	POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR \
	PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION \
	FILL_CELLS USE_FILL PRE_FINAL_REPORT_TCL GDS_ALLOW_EMPTY
STAGE_STAMPS := $(FLOW_BUILD)/stamps

# A layout thread count of its own for the self-tests of the flow's scripts. A
# different LAYOUT_THREADS restarts every layout stage, since the router's results
# depend on it.
SELFTEST_THREADS ?= 2

define restart_stages
	mkdir -p $(STAGE_STAMPS)
	$(FLOW) $(addprefix print-,$(STAGE_SETTINGS)) > $(STAGE_STAMPS)/settings.txt
	printf '%s\n' "SYNTH_INPUTS: $(RTL_FILES) $(GRADE_DESIGN) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl" \
		"LAYOUT_TOOL: $(FLOW_TOOL_VARS) $(LAYOUT_HOOKS)" \
		"PLACE_REPORT_INPUTS: $(PROJECT_DIR)/flow/placed_report.tcl $(PROJECT_DIR)/flow/picture.tcl" \
		"ECO_INPUTS: $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/stage_report.tcl $(ECO_SETTINGS)" \
		"VT_INPUTS: $(PROJECT_DIR)/flow/vt_recovery.tcl $(PROJECT_DIR)/flow/stage_report.tcl $(VT_SETTINGS)" \
		"TRIM_INPUTS: $(PROJECT_DIR)/flow/branch_trim.tcl $(PROJECT_DIR)/flow/stage_report.tcl $(TRIM_SETTINGS)" \
		"FINAL_INPUTS: $(PROJECT_DIR)/flow/stage_report.tcl $(PROJECT_DIR)/flow/picture.tcl" \
		"PLACE_DIR: $(PLACE_DIR)" "ECO_RESULTS: $(ECO_RESULTS)" "VT_RESULTS: $(VT_RESULTS)" \
		"TRIM_RESULTS: $(TRIM_RESULTS)" "FINAL_DIR: $(FINAL_DIR)" >> $(STAGE_STAMPS)/settings.txt
	python3 $(PROJECT_DIR)/flow/stage_stamps.py --settings $(STAGE_STAMPS)/settings.txt \
		--results $(FLOW_RESULTS) --logs $(FLOW_LOGS) --stamps $(STAGE_STAMPS) --project $(PROJECT_DIR)
endef

.PHONY: synth floorplan place cts grt route final final-views layout-signoff grade-signoff early-signoff-synth \
	floorplan-check floorplan-check-selftest early-signoff equivalence pin-map

# Synthesis
synth:
	$(restart_stages)
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk $(FLOW_RESULTS)/1_2_yosys.v

$(SYNTH_DIR)/tiler.v: $(RTL_FILES) $(GRADE_DESIGN) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	@echo "stage: synthesis"
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))
	python3 $(PROJECT_DIR)/tools/cell_counts.py $(SYNTH_DIR)/cells_by_module.txt > $(SYNTH_DIR)/cell_counts.rst

# The flow is told never to remake its synthesis results, so they are put in place here.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/tiler.v
	mkdir -p $(FLOW_RESULTS)
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $< $@

# Floorplan, SRAMs, taps, power grid and scan flops
floorplan: synth
	$(FLOW) floorplan

# Placement, then the placed DEF, netlist and timing, and a picture
place: floorplan
	$(FLOW) place
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk $(PLACE_DIR)/tiler.png

$(PLACE_DIR)/tiler.def: $(FLOW_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/placed_report.tcl
	@echo "stage: placement report"
	mkdir -p $(PLACE_DIR)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/placed_report.tcl PLACE_DIR=$(PLACE_DIR) > $(PLACE_DIR)/report.log 2>&1
	head -4 $(PLACE_DIR)/timing.txt

$(PLACE_DIR)/tiler.png: $(PLACE_DIR)/tiler.def $(PROJECT_DIR)/flow/picture.tcl
	@echo "stage: placement picture"
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl $(PICTURE_TOOL_VARS) \
		DEF_FILE=$(PLACE_DIR)/tiler.def IMAGE_FILE=$(PLACE_DIR)/tiler.png > $(PLACE_DIR)/picture.log 2>&1

# Clock trees and timing repair, then global routing with its repair
cts: place
	$(FLOW) cts

grt: cts
	$(FLOW) grt

# Spare cluster plan, from the 1.2 GHz grade's global placement. The plan is
# committed, and both grades place it. Forty clusters follow the logic by tile,
# and more are added until every logic cell and keep-out sample has a cluster
# centre within 21 um and a second within 30 um.
SPARE_PLAN_DB ?= $(call grade_build,tiler_1200)/flow/results/asap7/tiler/base/3_3_place_gp.odb
SPARE_PLAN_SOURCE ?= the 1.2 GHz grade's global placement (3_3_place_gp.odb)

.PHONY: spare-plan

spare-plan:
	test -f $(SPARE_PLAN_DB)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_plan.tcl SPARE_PLAN_DB=$(SPARE_PLAN_DB) \
		SPARE_PLAN_SOURCE="$(SPARE_PLAN_SOURCE)" SPARE_FIRST_CLUSTERS=40 SPARE_PLAN_REACH=21 \
		SPARE_PLAN_SECOND_REACH=30

# Re-stitch self-test
# A buffer is planted between an old lockup latch and the SI after it in a copy of
# the clock tree stage's database, the re-stitch runs again on it, and the scan
# shift check must trace and shift every chain. RESTITCH_SELFTEST_SCRIPT names
# another version of the re-stitch to run it against.
RESTITCH_SELFTEST_WORK := $(FLOW_BUILD)/restitch-selftest
RESTITCH_SELFTEST_RESULTS = $(RESTITCH_SELFTEST_WORK)/results/asap7/tiler/base
RESTITCH_SELFTEST_SCRIPT ?= $(PROJECT_DIR)/flow/scan_restitch.tcl

.PHONY: scan-restitch-selftest

scan-restitch-selftest: cts
	rm -rf $(RESTITCH_SELFTEST_WORK)
	mkdir -p $(RESTITCH_SELFTEST_RESULTS)
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(RESTITCH_SELFTEST_RESULTS)/
	$(FLOW) WORK_HOME=$(RESTITCH_SELFTEST_WORK) NUM_CORES=$(SELFTEST_THREADS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/latch_buffer.tcl \
		RESTITCH_SCRIPT=$(RESTITCH_SELFTEST_SCRIPT) > $(RESTITCH_SELFTEST_WORK)/restitch.log 2>&1 \
		|| { tail -20 $(RESTITCH_SELFTEST_WORK)/restitch.log; false; }
	grep -E '^(latch_buffer: |scan_restitch: [0-9]+ flops)' $(RESTITCH_SELFTEST_WORK)/restitch.log
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) scan-shift CHECKS_BUILD=$(RESTITCH_SELFTEST_WORK)/checks \
		CHECK_DEF=$(RESTITCH_SELFTEST_RESULTS)/restitched.def CHECK_NETLIST=$(RESTITCH_SELFTEST_RESULTS)/restitched.v

# Detailed routing, fill cells, metal fill, final report and the merged GDS
route: grt
	$(FLOW) route

# The flow remakes its merged GDS on every call, so it is called only when the
# routed database is newer than the GDS or the GDS is gone.
final: route
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	@echo "stage: final report and GDS"
	$(FLOW) final
	$(FLOW) gds

# Final views where the sign-off configuration looks for them, with pictures. They
# come from the last post-route stage (flow/post_route.mk): the timing ECO, Vt
# recovery, then the trim of the early branches.
final-views: branch-trim
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(FINAL_DIR)/tiler.png
	head -6 $(FINAL_DIR)/timing.txt

# Sign-off of one grade's routed block. layout-signoff is the short check between
# layouts. After a change that moves the main figures, SIGNOFF_ARGS=--record renews
# the grade's rows of runs/signoff.csv, which is then committed.
SIGNOFF_OUT := $(GRADE_BUILD)/signoff/$(GRADE)
SIGNOFF_ARGS ?=

# The project's own checks and the hand-off views follow on the same views even
# when the sign-off fails, and any failure fails the target.
grade-signoff: final-views
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) own-checks || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) gating-checks || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) handoff-views || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) handoff-table || status=1; \
	exit $$status

layout-signoff: final-views
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -j 4 --only slack,electrical --out $(FLOW_BUILD)/signoff-layout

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

# Pin map from the abstract of a release, outside the build. PIN_MAP_VIEWS is the
# folder that holds that release's tiler.lef, and the new map is committed.
PIN_MAP_RELEASE ?= release 1.0 (commit 04ae691)

pin-map:
	@test -n "$(PIN_MAP_VIEWS)" || { echo "pin-map: PIN_MAP_VIEWS must name the folder of the release's tiler.lef"; false; }
	tclsh $(PROJECT_DIR)/flow/write_pin_map.tcl $(PIN_MAP_VIEWS)/tiler.lef $(PROJECT_DIR)/flow/pin_map.tcl '$(PIN_MAP_RELEASE)'

early-signoff: place
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACE_DIR)/tiler.def --out $(FLOW_BUILD)/signoff-early

# The same on the synthesized netlist, for a grade that CI does not place
early-signoff-synth: synth
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -j 4 --early $(SYNTH_DIR)/tiler.v --out $(FLOW_BUILD)/signoff-early-synth

equivalence: place
	$(call equivalence,$(FLOW_BUILD)/equivalence,$(PLACE_DIR)/tiler.v,$(SYNTH_DIR)/stages,$(RTL_FILES))
