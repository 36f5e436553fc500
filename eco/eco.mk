# Release 1.2: the overflow interrupt as a functional ECO on release 1.1's database
# Include after flow/post_route.mk. Release 1.1's sources stay as they are, and the
# patches below are applied to a copy under build/.

ECO_NAME := overflow_irq
ECO_PATCHES := eco/overflow_irq_rtl.patch eco/overflow_irq_tb.patch
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(PROJECT_DIR)/$(ECO_BUILD)/synth
ECO_SIGNOFF_CONFIG := signoff/tiler_$(ECO_NAME).toml

# Patched copy
# The copy is made again on every call, but a file keeps its date when its content
# is unchanged, so later stages run again only for real changes.
.PHONY: eco-sources eco-patch-selftest eco-synth

eco-sources:
	python3 eco/apply.py --out $(ECO_SRC) $(ECO_PATCHES)

ECO_RTL_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json))

# Lock, design and bench of the ECO's configuration on the patched copy, for CI
.PHONY: eco-bench-signoff

eco-bench-signoff: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco-bench

# The step must refuse a patch whose context is not in the frozen sources
ECO_SELFTEST := $(ECO_BUILD)/patch-selftest

eco-patch-selftest:
	mkdir -p $(ECO_SELFTEST)
	sed 's/^ \(        irq_enable       <= write_data\[3\];\)$$/ \1 \/\/ changed/' eco/overflow_irq_rtl.patch > $(ECO_SELFTEST)/context.patch
	! cmp -s eco/overflow_irq_rtl.patch $(ECO_SELFTEST)/context.patch
	! python3 eco/apply.py --out $(ECO_SELFTEST)/src $(ECO_SELFTEST)/context.patch > $(ECO_SELFTEST)/apply.log 2>&1
	grep "FAIL .*context.patch does not apply" $(ECO_SELFTEST)/apply.log

# Synthesis of the patched copy, with release 1.1's script and constraints
eco-synth: eco-sources
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(ECO_SYNTH)/tiler.v

$(ECO_SYNTH)/tiler.v: $(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*.sv) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH),$(FUNC_SDC),$(ECO_RTL_FILES))

# Plan of the ECO
# Release 1.1's final database after Vt recovery is the start. The plan compares
# every register input of the patched netlist with the database's, and lists the
# cells that carry the changed cones over.
ECO_BASE := $(VT_RESULTS)/6_final
ECO_LAYOUT := $(PROJECT_DIR)/$(ECO_BUILD)/layout
ECO_LAYOUT_RESULTS := $(ECO_LAYOUT)/results/asap7/tiler/base
ECO_FINAL := $(PROJECT_DIR)/$(ECO_BUILD)/final
ECO_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,\
	asap7sc7p5t_*_RVT_SS_nldm_2*.lib* asap7sc7p5t_*_LVT_SS_nldm_2*.lib* asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* fake*.lib)
FUNCTIONAL_ECO_FLOW = $(FLOW) WORK_HOME=$(ECO_LAYOUT)

.PHONY: eco-plan eco-layout eco-views

eco-plan: eco-synth vt-recovery
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(ECO_LAYOUT)/plan.tcl

$(ECO_LAYOUT)/plan.tcl: $(ECO_SYNTH)/tiler.v $(ECO_BASE).v $(ECO_BASE).def $(PROJECT_DIR)/flow/eco_plan.py
	mkdir -p $(ECO_LAYOUT)
	date +%s > $(ECO_LAYOUT)/plan_start.txt
	python3 $(PROJECT_DIR)/flow/eco_plan.py --synth $(ECO_SYNTH)/tiler.v --base $(ECO_BASE).v \
		--def $(ECO_BASE).def --liberty $(ECO_LIBERTY) --inserted 'scan_out*' \
		--plan $@.new --report $(ECO_LAYOUT)/plan.txt
	mv $@.new $@
	echo "eco-plan: took $$(( $$(date +%s) - $$(cat $(ECO_LAYOUT)/plan_start.txt) )) s" | tee -a $(ECO_LAYOUT)/plan.txt

# The ECO stage
# It writes 6_1_fill.odb in a flow folder of its own, and the flow's final report
# and GDS merge give the views, as for the post-route stages of release 1.1.
eco-layout: eco-plan
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(ECO_LAYOUT_RESULTS)/6_final.gds

$(ECO_LAYOUT_RESULTS)/6_final.gds: $(ECO_LAYOUT)/plan.tcl $(ECO_BASE).odb $(ECO_BASE).sdc $(ECO_BASE).spef \
		$(PROJECT_DIR)/flow/functional_eco.tcl
	rm -rf $(ECO_LAYOUT)/results $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports $(ECO_LAYOUT)/objects $(ECO_LAYOUT)/report
	mkdir -p $(ECO_LAYOUT_RESULTS)
	cp $(ECO_BASE).odb $(ECO_LAYOUT_RESULTS)/func_input.odb
	cp $(ECO_BASE).sdc $(ECO_LAYOUT_RESULTS)/func_input.sdc
	cp $(ECO_BASE).spef $(ECO_LAYOUT_RESULTS)/func_input.spef
	date +%s > $(ECO_LAYOUT)/start.txt
	$(FUNCTIONAL_ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_func_eco \
		ECO_PLAN=$(ECO_LAYOUT)/plan.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco.log; false; }
	grep '^eco: ' $(ECO_LAYOUT)/eco.log
	$(call finish_stage,$(FUNCTIONAL_ECO_FLOW),$(ECO_LAYOUT),$(ECO_LAYOUT_RESULTS),$(ECO_LAYOUT_RESULTS)/func_input.sdc)
	python3 $(PROJECT_DIR)/flow/eco_nets.py $(ECO_BASE).def $(ECO_LAYOUT_RESULTS)/6_final.def $(ECO_LAYOUT)/eco.log \
		| tee $(ECO_LAYOUT)/nets.txt
	echo "eco: stage and views, database in to GDS out, in $$(( $$(date +%s) - $$(cat $(ECO_LAYOUT)/start.txt) )) s" | tee $(ECO_LAYOUT)/time.txt

# Views of the ECO where its sign-off configuration looks for them
# A timing repair round runs only when the ECO's own report misses the release's
# targets (setup 10 ps at SS, hold 5 ps at FF). The flow reads setup lower than the
# sign-off does and hold higher (+10.6 and +10.1 ps against +13.4 and +8.9 on
# release 1.1), so hold is asked for with 2 ps more. The round may resize only the
# ECO's own cells and add buffers, which count as the ECO's.
ECO_REPAIR := $(PROJECT_DIR)/$(ECO_BUILD)/repair
ECO_REPAIR_RESULTS := $(ECO_REPAIR)/results/asap7/tiler/base
ECO_REPAIR_SETUP ?= 10
ECO_REPAIR_HOLD ?= 7
ECO_REPAIR_FLOW = $(FLOW) WORK_HOME=$(ECO_REPAIR)

$(ECO_REPAIR_RESULTS)/6_final.gds: $(ECO_LAYOUT_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/eco_repair.tcl
	rm -rf $(ECO_REPAIR)/results $(ECO_REPAIR)/logs $(ECO_REPAIR)/reports $(ECO_REPAIR)/objects $(ECO_REPAIR)/report
	mkdir -p $(ECO_REPAIR_RESULTS)
	cp $(ECO_LAYOUT_RESULTS)/6_final.odb $(ECO_REPAIR_RESULTS)/repair_input.odb
	cp $(ECO_LAYOUT_RESULTS)/6_final.sdc $(ECO_REPAIR_RESULTS)/repair_input.sdc
	cp $(ECO_LAYOUT_RESULTS)/6_final.spef $(ECO_REPAIR_RESULTS)/repair_input.spef
	$(ECO_REPAIR_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_repair \
		ECO_PLAN=$(ECO_LAYOUT)/plan.tcl ECO_REPAIR_SETUP=$(ECO_REPAIR_SETUP) ECO_REPAIR_HOLD=$(ECO_REPAIR_HOLD) \
		> $(ECO_REPAIR)/repair.log 2>&1 || { tail -20 $(ECO_REPAIR)/repair.log; false; }
	grep '^repair: ' $(ECO_REPAIR)/repair.log
	$(call finish_stage,$(ECO_REPAIR_FLOW),$(ECO_REPAIR),$(ECO_REPAIR_RESULTS),$(ECO_REPAIR_RESULTS)/repair_input.sdc)

eco-views: eco-layout
	mkdir -p $(ECO_FINAL)
	if awk '/^worst slack max / { if ($$4 < $(ECO_REPAIR_SETUP)) miss = 1 } \
			/^worst slack min / { if ($$4 < $(ECO_REPAIR_HOLD)) miss = 1 } END { exit !miss }' $(ECO_LAYOUT)/report/timing.txt; then \
		echo "eco: the ECO's slack misses the targets, so a timing repair round follows"; \
		$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(ECO_REPAIR_RESULTS)/6_final.gds || exit 1; \
		from=$(ECO_REPAIR_RESULTS); report=$(ECO_REPAIR)/report; \
	else \
		echo "eco: the ECO's slack meets the targets, so no timing repair round"; \
		from=$(ECO_LAYOUT_RESULTS); report=$(ECO_LAYOUT)/report; \
	fi; \
	for view in def gds odb v spef sdc; do cp $$from/6_final.$$view $(ECO_FINAL)/tiler.$$view || exit 1; done; \
	cp $$report/timing.txt $(ECO_FINAL)/timing.txt
	$(call equivalence,$(PROJECT_DIR)/$(ECO_BUILD)/equivalence,$(ECO_FINAL)/tiler.v,$(ECO_SYNTH)/stages,$(ECO_RTL_FILES))
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl $(PICTURE_TOOL_VARS) \
		DEF_FILE=$(ECO_FINAL)/tiler.def IMAGE_FILE=$(ECO_FINAL)/tiler.png > $(ECO_FINAL)/picture.log 2>&1
	head -4 $(ECO_FINAL)/timing.txt

# The proof above must fail on a netlist with one wrong gate in a new cone: the
# first ECO gate, an OA211 in the irq cone, becomes an AO211
ECO_PLANTED := $(PROJECT_DIR)/$(ECO_BUILD)/equivalence-selftest

.PHONY: eco-equivalence-selftest

eco-equivalence-selftest:
	mkdir -p $(ECO_PLANTED)
	sed 's/^\( *\)OA211x2_ASAP7_75t_R eco_cell_1 /\1AO211x2_ASAP7_75t_R eco_cell_1 /' $(ECO_FINAL)/tiler.v > $(ECO_PLANTED)/planted.v
	! cmp -s $(ECO_FINAL)/tiler.v $(ECO_PLANTED)/planted.v
	! $(call equivalence,$(ECO_PLANTED)/work,$(ECO_PLANTED)/planted.v,$(ECO_SYNTH)/stages,$(ECO_RTL_FILES)) \
		> $(ECO_PLANTED)/run.log 2>&1
	grep -i 'verdict' $(ECO_PLANTED)/work/check.log

# The repair round's own guards must stop it: once on a buffer swapped to the
# weakest one ahead of the slew check (the driver's own output breaks the limit),
# once on a start cell moved by one site ahead of the check on moved cells. Each
# runs on the ECO stage's database with a copy of the round's script that sources
# the plant at that place.
ECO_REPAIR_PLANTED := $(PROJECT_DIR)/$(ECO_BUILD)/repair-selftest

.PHONY: eco-repair-selftest

eco-repair-selftest: eco-layout
	@set -e; \
	for plant in slew move; do \
		work=$(ECO_REPAIR_PLANTED)/$$plant; results=$$work/results/asap7/tiler/base; \
		rm -rf $$work; mkdir -p $$results; \
		cp $(ECO_LAYOUT_RESULTS)/6_final.odb $$results/repair_input.odb; \
		cp $(ECO_LAYOUT_RESULTS)/6_final.sdc $$results/repair_input.sdc; \
		cp $(ECO_LAYOUT_RESULTS)/6_final.spef $$results/repair_input.spef; \
		case $$plant in \
			slew) marker='^set repaired \[repair_figures\]$$'; \
				expected='repair: the round added slew or capacitance violations';; \
			move) marker='^# Start cells that moved, which must be none$$'; \
				expected='repair: 1 cells of the start database moved';; \
		esac; \
		sed "/$$marker/i source $(PROJECT_DIR)/flow/eco_repair_plant_$$plant.tcl" \
			$(PROJECT_DIR)/flow/eco_repair.tcl > $$work/eco_repair_planted.tcl; \
		test $$(grep -c "eco_repair_plant_$$plant" $$work/eco_repair_planted.tcl) -eq 1; \
		if $(FLOW) WORK_HOME=$$work run RUN_SCRIPT=$$work/eco_repair_planted.tcl RUN_LOG_NAME_STEM=6_repair \
				ECO_PLAN=$(ECO_LAYOUT)/plan.tcl ECO_REPAIR_SETUP=$(ECO_REPAIR_SETUP) ECO_REPAIR_HOLD=$(ECO_REPAIR_HOLD) \
				> $$work/repair.log 2>&1; then \
			echo "FAIL  repair self-test $$plant: the round passed with the plant"; exit 1; \
		fi; \
		grep '^plant: ' $$work/repair.log; \
		grep -q "$$expected" $$work/repair.log \
			|| { echo "FAIL  repair self-test $$plant: the round failed, but not with '$$expected'"; tail -5 $$work/repair.log; exit 1; }; \
		echo "PASS  repair self-test $$plant: the round stopped with '$$expected'"; \
	done

# Own checks and hand-off views on the ECO's views
ECO_CHECKS := $(PROJECT_DIR)/$(ECO_BUILD)/checks
ECO_HANDOFF := $(PROJECT_DIR)/$(ECO_BUILD)/handoff
ECO_VIEW_VARIABLES = CHECK_VIEWS=$(ECO_FINAL) VT_BEFORE=$(ECO_RESULTS)/6_final.def CHECKS_BUILD=$(ECO_CHECKS) \
	RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_FROM=$(ECO_FINAL)

.PHONY: eco-own-checks eco-handoff eco-handoff-compare eco-port-slacks signoff

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_VIEW_VARIABLES)

eco-handoff:
	$(MAKE) --no-print-directory handoff-views $(ECO_VIEW_VARIABLES)

eco-port-slacks:
	$(MAKE) --no-print-directory port-slacks $(ECO_VIEW_VARIABLES) PORT_SIGNOFF=$(ECO_SIGNOFF_OUT)

eco-handoff-compare: eco-handoff
	$(MAKE) --no-print-directory handoff-table $(ECO_VIEW_VARIABLES)

# Release 1.2: release 1.1 rebuilt and signed off with its own configuration, then
# the ECO on its database with the ECO's configuration. The two sign-off runs go
# side by side, and the own checks and hand-off views of the ECO follow even when
# a sign-off fails. Any failure fails the target.
ECO_SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff/tiler_$(ECO_NAME)

signoff: final-views eco-views
	cd $(PROJECT_DIR) && { \
		signoff run signoff/tiler.toml -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(PROJECT_DIR)/build/signoff-base.log 2>&1 & \
		base=$$!; \
		signoff run $(ECO_SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) > $(PROJECT_DIR)/build/signoff-eco.log 2>&1; \
		eco_status=$$?; wait $$base; base_status=$$?; \
		echo "== release 1.1 (signoff/tiler.toml)"; cat $(PROJECT_DIR)/build/signoff-base.log; \
		echo "== release 1.2 ($(ECO_SIGNOFF_CONFIG))"; cat $(PROJECT_DIR)/build/signoff-eco.log; \
		status=0; test $$base_status -eq 0 || status=1; test $$eco_status -eq 0 || status=1; \
		$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-own-checks || status=1; \
		$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-handoff-compare || status=1; \
		exit $$status; }

# The patched bench in the four-state simulator
.PHONY: eco-bench-sim

eco-bench-sim: eco-sources
	$(MAKE) --no-print-directory bench-sim BENCH_DESIGN=$(ECO_SRC)/design.json \
		BENCH_FILES=$(ECO_SRC)/tb/tiler_tb.sv BENCH_BUILD=$(ECO_BUILD)/tb

# Picture of the ECO's cells and nets, for the README
.PHONY: eco-picture

eco-picture:
	mkdir -p $(PICTURE_DIR)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_picture.tcl $(PICTURE_TOOL_VARS) NUM_CORES=$(PICTURE_THREADS) \
		DEF_FILE=$(ECO_FINAL)/tiler.def IMAGE_FILE=$(PICTURE_DIR)/tiler_eco.png \
		ECO_CELLS="eco_cell_* u_regs.irq_overflow*" > $(PICTURE_DIR)/eco_picture.log 2>&1 \
		|| { tail -20 $(PICTURE_DIR)/eco_picture.log; false; }
	test -s $(PICTURE_DIR)/tiler_eco.png
	grep '^eco picture' $(PICTURE_DIR)/eco_picture.log
