# Release 1.6: front-face culling as a metal-only ECO on release 1.5's routed
# database of each grade. Include after flow/post_route.mk. The frozen sources stay
# as they are, and the patches below are applied to a copy under build/.

METAL_NAME := cull_front
METAL_PATCHES := eco/cull_front_rtl.patch $(wildcard eco/cull_front_tb.patch)
METAL_SRC := build/eco/$(METAL_NAME)/src
METAL_BUILD := $(GRADE_BUILD)/eco/$(METAL_NAME)
METAL_DESIGN := $(METAL_SRC)/$(notdir $(GRADE_DESIGN))
METAL_SIGNOFF_CONFIG := signoff/$(GRADE)_$(METAL_NAME).toml
METAL_SYNTH := $(METAL_BUILD)/synth
METAL_PLAN := $(METAL_BUILD)/plan
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_RESULTS := $(METAL_LAYOUT)/results/asap7/tiler/base
METAL_FINAL := $(METAL_BUILD)/final
METAL_FLOW = $(FLOW) WORK_HOME=$(METAL_LAYOUT)

# Patched copy
# The copy is made again on every call, but a file keeps its date when its content
# is unchanged, so later steps run again only for real changes.
.PHONY: eco-sources eco-patch-selftest eco-synth eco-plan eco-layout eco-views eco-signoff eco-bench-signoff eco-own-checks eco-handoff eco-gds-compare eco-release

eco-sources:
	python3 eco/apply.py --out $(METAL_SRC) $(METAL_PATCHES)

METAL_RTL_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN)))

# The step must refuse a patch whose context is not in the frozen sources
METAL_SELFTEST := build/eco/$(METAL_NAME)/patch-selftest

eco-patch-selftest:
	mkdir -p $(METAL_SELFTEST)
	sed 's/^ \(        irq_overflow     <= write_data\[4\];\)$$/ \1 \/\/ changed/' eco/cull_front_rtl.patch \
		> $(METAL_SELFTEST)/context.patch
	! cmp -s eco/cull_front_rtl.patch $(METAL_SELFTEST)/context.patch
	! python3 eco/apply.py --out $(METAL_SELFTEST)/src $(METAL_SELFTEST)/context.patch > $(METAL_SELFTEST)/apply.log 2>&1
	grep "FAIL .*context.patch does not apply" $(METAL_SELFTEST)/apply.log

# Lock, design and bench of the ECO's configuration on the patched copy
eco-bench-signoff: eco-sources
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(METAL_BUILD)/signoff-bench

# Synthesis of the patched copy, with release 1.5's script and the grade's constraints
eco-synth: eco-sources
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(METAL_SYNTH)/tiler.v

$(METAL_SYNTH)/tiler.v: $(METAL_DESIGN) $(wildcard $(METAL_SRC)/rtl/*.sv) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(METAL_SYNTH)
	$(call synthesize,$(METAL_SYNTH),$(FUNC_SDC),$(METAL_RTL_FILES))

# Plan: the nets that the new terms join and the spares that carry them, found on
# the grade's final views of release 1.5
METAL_START := $(FINAL_DIR)
METAL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

eco-plan: final-views
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(METAL_PLAN)/plan.tcl

$(METAL_PLAN)/plan.tcl: $(METAL_START)/tiler.v $(METAL_START)/tiler.def $(PROJECT_DIR)/flow/cull_front_plan.py
	mkdir -p $(METAL_PLAN)
	python3 $(PROJECT_DIR)/flow/cull_front_plan.py --netlist $(METAL_START)/tiler.v --def $(METAL_START)/tiler.def \
		--liberty $(METAL_LIBERTY) --plan $@.new --used $(METAL_PLAN)/used_spares.txt --report $(METAL_PLAN)/plan.txt
	mv $@.new $@

# The ECO stage
# It writes 6_1_fill.odb in a flow folder of its own, and the flow's final report
# and GDS merge give the views, as for the post-route stages.
# A copy of the triangle's sign that feeds the front-facing XOR keeps this much
# setup slack (ps) on its own paths before the XOR's load is added
METAL_SIGN_SLACK ?= 30
# The fix's wires stay on M2 to this layer, and every other net keeps its wiring
METAL_TOP_LAYER := M5

eco-layout: eco-plan
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds: $(METAL_PLAN)/plan.tcl $(METAL_START)/tiler.odb $(METAL_START)/tiler.sdc \
		$(METAL_START)/tiler.spef $(PROJECT_DIR)/flow/metal_eco.tcl \
		$(PROJECT_DIR)/flow/metal_route.tcl $(PROJECT_DIR)/flow/metal_splice.py $(PROJECT_DIR)/flow/metal_finish.tcl \
		$(PROJECT_DIR)/flow/metal_watch.tcl \
		$(METAL_BUILD)/settings.txt
	@echo "stage: metal-only ECO"
	rm -rf $(METAL_LAYOUT)/results $(METAL_LAYOUT)/logs $(METAL_LAYOUT)/reports $(METAL_LAYOUT)/objects $(METAL_LAYOUT)/report
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_START)/tiler.odb $(METAL_RESULTS)/metal_input.odb
	cp $(METAL_START)/tiler.sdc $(METAL_RESULTS)/metal_input.sdc
	cp $(METAL_START)/tiler.spef $(METAL_RESULTS)/metal_input.spef
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco \
		ECO_PLAN=$(METAL_PLAN)/plan.tcl ECO_SIGN_SLACK=$(METAL_SIGN_SLACK) > $(METAL_LAYOUT)/eco.log 2>&1 || { tail -20 $(METAL_LAYOUT)/eco.log; false; }
	grep '^eco: ' $(METAL_LAYOUT)/eco.log | grep -v '^eco: \(move\|sign copy\) '
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=6_metal_route \
		ECO_TOP_LAYER=$(METAL_TOP_LAYER) > $(METAL_LAYOUT)/route.log 2>&1 || { tail -20 $(METAL_LAYOUT)/route.log; false; }
	grep '^eco route: ' $(METAL_LAYOUT)/route.log
	python3 $(PROJECT_DIR)/flow/metal_splice.py --moved $(METAL_RESULTS)/metal_moved.def \
		--routed $(METAL_RESULTS)/metal_routed.def --touched $(METAL_RESULTS)/touched_nets.txt \
		--output $(METAL_RESULTS)/metal_spliced.def
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_finish.tcl RUN_LOG_NAME_STEM=6_metal_finish \
		> $(METAL_LAYOUT)/finish.log 2>&1 || { tail -20 $(METAL_LAYOUT)/finish.log; false; }
	grep '^eco finish: ' $(METAL_LAYOUT)/finish.log
	$(call finish_stage,$(METAL_FLOW),$(METAL_LAYOUT),$(METAL_RESULTS),$(METAL_RESULTS)/metal_input.sdc)
	$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_watch.tcl RUN_LOG_NAME_STEM=6_metal_watch \
		ECO_PLAN=$(METAL_PLAN)/plan.tcl > $(METAL_LAYOUT)/watch.log 2>&1 || { tail -20 $(METAL_LAYOUT)/watch.log; false; }
	grep '^eco: ' $(METAL_LAYOUT)/watch.log

$(METAL_BUILD)/settings.txt: post-route-force
	mkdir -p $(@D)
	echo "$(METAL_SIGN_SLACK) $(METAL_TOP_LAYER)" | cmp -s - $@ || echo "$(METAL_SIGN_SLACK) $(METAL_TOP_LAYER)" > $@

# Views of the ECO where its sign-off configuration looks for them
# The equivalence tool of synthesis left the ECO's netlist undecided (its search
# pairs registers by name, and the new registers are spare flops under their spare
# names), so the ECO's netlist rests on the sign-off's own equivalence check.
eco-views: eco-layout eco-synth
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(METAL_FINAL)/tiler.png

$(METAL_FINAL)/tiler.png: $(METAL_RESULTS)/6_final.gds $(METAL_SYNTH)/tiler.v
	rm -f $@
	mkdir -p $(METAL_FINAL)
	for view in def gds odb v spef sdc; do cp $(METAL_RESULTS)/6_final.$$view $(METAL_FINAL)/tiler.$$view || exit 1; done
	cp $(METAL_LAYOUT)/report/timing.txt $(METAL_FINAL)/timing.txt
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl $(PICTURE_TOOL_VARS) \
		DEF_FILE=$(METAL_FINAL)/tiler.def IMAGE_FILE=$@ > $(METAL_FINAL)/picture.log 2>&1
	head -4 $(METAL_FINAL)/timing.txt

# Sign-off of the ECO's configuration, with the grade's locked limits
METAL_SIGNOFF_OUT := $(METAL_BUILD)/signoff/$(GRADE)_$(METAL_NAME)

eco-signoff: eco-views
	cd $(PROJECT_DIR) && signoff run $(METAL_SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_OUT)

# Own checks, masks and hand-off views on the ECO's views
METAL_CHECKS := $(METAL_BUILD)/checks
METAL_HANDOFF := $(METAL_BUILD)/handoff
METAL_VIEW_VARIABLES = CHECK_VIEWS=$(METAL_FINAL) VT_BEFORE=$(VT_RESULTS)/6_final.def CHECKS_BUILD=$(METAL_CHECKS) \
	RTL_FILES="$(METAL_RTL_FILES)" HANDOFF_DIR=$(METAL_HANDOFF) HANDOFF_FROM=$(METAL_FINAL) \
	SPARE_USED=$(METAL_PLAN)/used_spares.txt SPARE_SYNTH_NETLIST=$(SYNTH_DIR)/tiler.v SCAN_BALANCE=2

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(METAL_VIEW_VARIABLES)

# The ECO's abstract must keep release 1.5's footprint of the same grade
eco-handoff:
	$(MAKE) --no-print-directory handoff-views $(METAL_VIEW_VARIABLES)
	$(MAKE) --no-print-directory handoff-table $(METAL_VIEW_VARIABLES)
	python3 $(PROJECT_DIR)/flow/lef_footprint.py $(HANDOFF_DIR)/tiler.lef $(METAL_HANDOFF)/tiler.lef
	if cmp -s $(HANDOFF_DIR)/tiler.lef $(METAL_HANDOFF)/tiler.lef; then echo "PASS  ECO LEF: equal to release 1.5's"; \
	elif sort $(HANDOFF_DIR)/tiler.lef > $(METAL_HANDOFF)/base_sorted.lef && sort $(METAL_HANDOFF)/tiler.lef > $(METAL_HANDOFF)/eco_sorted.lef \
		&& cmp -s $(METAL_HANDOFF)/base_sorted.lef $(METAL_HANDOFF)/eco_sorted.lef; then \
		echo "PASS  ECO LEF: the same lines as release 1.5's, with the supply pins in another order"; \
	else echo "FAIL  ECO LEF: differs from release 1.5's"; diff $(HANDOFF_DIR)/tiler.lef $(METAL_HANDOFF)/tiler.lef | head -5; false; fi

eco-gds-compare:
	$(MAKE) --no-print-directory gds-compare GDS_BASE=$(FINAL_DIR)/tiler.gds GDS_NEW=$(METAL_FINAL)/tiler.gds \
		GDS_COMPARE_OUT=$(METAL_BUILD)/gds-compare

# The grade's release: its ECO signed off, then the ECO's own checks, masks and views
eco-release: eco-views
	status=0; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-signoff || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-own-checks || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-gds-compare || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-handoff || status=1; \
	exit $$status

# Picture of the used spares and their new wires
.PHONY: eco-picture

eco-picture:
	mkdir -p $(PICTURE_DIR)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_picture.tcl $(PICTURE_TOOL_VARS) NUM_CORES=$(PICTURE_THREADS) \
		DEF_FILE=$(METAL_FINAL)/tiler.def IMAGE_FILE=$(PICTURE_DIR)/$(GRADE)_cull_front.png \
		ECO_USED=$(METAL_PLAN)/used_spares.txt > $(PICTURE_DIR)/eco_picture.log 2>&1 \
		|| { tail -20 $(PICTURE_DIR)/eco_picture.log; false; }
	test -s $(PICTURE_DIR)/$(GRADE)_cull_front.png
