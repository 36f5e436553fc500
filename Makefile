# Mures-TLR: build, check and sign off the tiler block

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_THREADS ?= 4

# Installed flow scripts, also read by the synthesis script
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/ci.mk
include tools/sim.mk
include tb/bench.mk

# The bench that sign-off runs is the locked bench with the project's changes,
# applied to a copy under build/bench that the design files name. The project's
# own bench builds take that copy too.
BENCH_COPY := build/bench
BENCH_FILES := $(BENCH_COPY)/tb/tiler_tb.sv

.PHONY: bench-sources

bench-sources:
	@python3 tb/apply_changes.py --patch tb/changes.patch --out $(BENCH_COPY)

$(BENCH_FILES): bench-sources
$(BENCH_BUILD)/verilator/bench: $(BENCH_FILES)
include model/model.mk
include model/extra.mk
include flow/flow.mk
include flow/post_route.mk
include flow/handoff.mk
include flow/picture.mk
include flow/gds_compare.mk
include flow/counts.mk
include checks/checks.mk
include checks/gating/gating.mk
include checks/reset_edge.mk
include checks/bank_zero.mk

.PHONY: ci ci-tiler ci-tiler_1200 test cases-check model-test bench-signoff design-signoff mutants early signoff

# Everything that CI runs on each landing. The 1.067 GHz grade is checked through
# placement; the 1.2 GHz grade, beside it, gets its lock and design checks and the
# early sign-off of its synthesized netlist.
ci: tools-check
	$(MAKE) --no-print-directory bench-sources
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-tiler ci-tiler_1200

ci-tiler:
	$(MAKE) --no-print-directory -j1 GRADE=tiler cases-check model-test bench-signoff extra-bench reset-edge-check \
		reset-edge-check-selftest bank-zero-check bank-zero-check-selftest floorplan-check floorplan-check-selftest placed-check placed-check-selftest spare-check \
		spare-check-selftest equivalence early-signoff

ci-tiler_1200:
	$(MAKE) --no-print-directory -j1 GRADE=tiler_1200 design-signoff early-signoff-synth

test: ci

# Reference model and its generated cases
cases-check: bench-sources
	python3 model/gen_cases.py --check --against $(BENCH_COPY)/tests/cases

model-test:
	python3 tests/test_model.py

# Lock, design, bench, coverage and mutant checks of the sign-off
bench-signoff: bench-sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/signoff/bench

# Lock and design checks alone, for a grade whose bench runs on the same RTL
design-signoff: bench-sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design --out $(GRADE_BUILD)/signoff/design

# Sign-off of both grades, side by side in their own build folders, each with its
# own checks and hand-off views, then the check that the abstracts share one
# footprint. Each grade's log stays in build/logs, and its verdicts are printed.
SIGNOFF_LOGS := $(PROJECT_DIR)/build/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory bench-sources
	@pids=""; for grade in $(GRADES); do \
		$(MAKE) --no-print-directory -j1 GRADE=$$grade grade-signoff > $(SIGNOFF_LOGS)/signoff-$$grade.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "== $$grade"; grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' $(SIGNOFF_LOGS)/signoff-$$grade.log; done; \
	$(MAKE) --no-print-directory footprint-check footprint-check-selftest || status=1; \
	exit $$status

# Placed design: legal macros and cells, connected supplies, no unconstrained endpoint
PLACED_CHECK = $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_placed.tcl $(PICTURE_TOOL_VARS)

.PHONY: placed-check placed-check-selftest

placed-check: place
	$(PLACED_CHECK) DEF_FILE=$(PLACE_DIR)/tiler.def

# The check must fail once two state RAMs overlap, and once the tri_ready flop
# stands 60 um east of its place
placed-check-selftest: place
	python3 flow/overlap_macro.py $(PLACE_DIR)/tiler.def \
	  'u_list_builder.g_bank\[1\].u_bank.u_state_ram.u_macro' \
	  'u_list_builder.g_bank\[0\].u_bank.u_state_ram.u_macro' > $(PLACE_DIR)/overlap.def
	! $(PLACED_CHECK) DEF_FILE=$(PLACE_DIR)/overlap.def > $(PLACE_DIR)/overlap.log 2>&1
	grep "^FAIL  macros: .* overlaps" $(PLACE_DIR)/overlap.log
	python3 flow/move_register.py $(PLACE_DIR)/tiler.def u_binning.u_skid.tri_ready 60 0 > $(PLACE_DIR)/moved_register.def
	! $(PLACED_CHECK) DEF_FILE=$(PLACE_DIR)/moved_register.def > $(PLACE_DIR)/moved_register.log 2>&1
	grep "^FAIL  port registers: 1 of .* beyond their distance: u_binning.u_skid.tri_ready" $(PLACE_DIR)/moved_register.log

# Spare cells against their plan and bounds: count by kind, share at synthesis,
# fixed places, distance and reach from every logic cell, ties and open outputs.
# SPARE_USED names the list of spares that a fix has taken, one instance a line.
# SPARE_CHECK_OUT takes the self-test's copies and logs and the sessions' own logs.
SPARE_USED ?=
SPARE_CHECK_OUT ?= $(PLACE_DIR)
SPARE_CHECK = $(FLOW) WORK_HOME=$(SPARE_CHECK_OUT)/session NUM_CORES=$(CHECK_THREADS) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/check_spares.tcl $(PICTURE_TOOL_VARS) SPARE_SYNTH_NETLIST=$(SYNTH_DIR)/tiler.v

.PHONY: spare-check spare-check-selftest

spare-check: place
	$(SPARE_CHECK) DEF_FILE=$(PLACE_DIR)/tiler.def SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED)))

# The check must fail once cluster 45 is taken out, once one spare input floats,
# and once a spare is moved and an output wired without the synthesized netlist.
# Cluster 45 is taken because its neighbours do not cover its cells within the
# bounds, while most single clusters can go with distance and reach still met.
# A NOR2 of cluster 5 hooked up as an inverter, B kept low, from an XNOR of bank 3
# to the AND5 after it must pass when listed, and fail when not. The kind has a
# second spare in the cluster, so distance and reach hold. A list that does not
# exist must fail.
SPARE_HOOKUP_NET := 'u_list_builder.g_bank\[3\].u_bank._1664_'
SPARE_HOOKUP_LOAD := 'u_list_builder.g_bank\[3\].u_bank._3528_' B

spare-check-selftest: place
	mkdir -p $(SPARE_CHECK_OUT)
	python3 flow/plant_spare_fault.py remove-cluster $(PLACE_DIR)/tiler.def 45 > $(SPARE_CHECK_OUT)/no_cluster.def
	! $(SPARE_CHECK) DEF_FILE=$(SPARE_CHECK_OUT)/no_cluster.def SPARE_USED= > $(SPARE_CHECK_OUT)/no_cluster.log 2>&1
	grep "^FAIL  count by kind: 59 of 60 clusters complete, .* missing in c45" $(SPARE_CHECK_OUT)/no_cluster.log
	grep "^FAIL  distance: " $(SPARE_CHECK_OUT)/no_cluster.log
	grep "^FAIL  reach: " $(SPARE_CHECK_OUT)/no_cluster.log
	python3 flow/plant_spare_fault.py float-input $(PLACE_DIR)/tiler.def spare_c05_nand2_1 A > $(SPARE_CHECK_OUT)/floating_input.def
	! $(SPARE_CHECK) DEF_FILE=$(SPARE_CHECK_OUT)/floating_input.def SPARE_USED= > $(SPARE_CHECK_OUT)/floating_input.log 2>&1
	grep "^FAIL  ties: .* spare_c05_nand2_1/A floating" $(SPARE_CHECK_OUT)/floating_input.log
	python3 flow/plant_spare_fault.py move $(PLACE_DIR)/tiler.def spare_c05_xor2_0 0.216 \
		| python3 flow/plant_spare_fault.py wire-output - spare_c05_inv_0 Y > $(SPARE_CHECK_OUT)/moved_spare.def
	! $(SPARE_CHECK) DEF_FILE=$(SPARE_CHECK_OUT)/moved_spare.def SPARE_SYNTH_NETLIST=$(SPARE_CHECK_OUT)/no_netlist.v \
		SPARE_USED= > $(SPARE_CHECK_OUT)/moved_spare.log 2>&1
	grep "^FAIL  synthesis share: no synthesized netlist" $(SPARE_CHECK_OUT)/moved_spare.log
	grep "^FAIL  placement: .* 1 off their plan place.*: spare_c05_xor2_0 at" $(SPARE_CHECK_OUT)/moved_spare.log
	grep "^FAIL  open outputs: .* spare_c05_inv_0/Y on" $(SPARE_CHECK_OUT)/moved_spare.log
	python3 flow/plant_spare_fault.py take-input $(PLACE_DIR)/tiler.def spare_c05_nor2_0 A $(SPARE_HOOKUP_NET) \
		| python3 flow/plant_spare_fault.py wire-output - spare_c05_nor2_0 Y $(SPARE_HOOKUP_LOAD) > $(SPARE_CHECK_OUT)/used_spare.def
	printf '# inverter of the self-test\n\nspare_c05_nor2_0  # B on the tie net\n' > $(SPARE_CHECK_OUT)/used_spares.txt
	$(SPARE_CHECK) DEF_FILE=$(SPARE_CHECK_OUT)/used_spare.def SPARE_USED=$(SPARE_CHECK_OUT)/used_spares.txt \
		> $(SPARE_CHECK_OUT)/used_listed.log 2>&1 || { grep -E '^(PASS|FAIL)  ' $(SPARE_CHECK_OUT)/used_listed.log; false; }
	grep "^PASS  used spares: 1 used (spare_c05_nor2_0 nor2); spares left: .* nor2 119," $(SPARE_CHECK_OUT)/used_listed.log
	grep -q "^spare check: all passed" $(SPARE_CHECK_OUT)/used_listed.log
	! $(SPARE_CHECK) DEF_FILE=$(SPARE_CHECK_OUT)/used_spare.def SPARE_USED= > $(SPARE_CHECK_OUT)/used_unlisted.log 2>&1
	grep "^FAIL  used spares: none used; .* used but not listed: spare_c05_nor2_0" $(SPARE_CHECK_OUT)/used_unlisted.log
	! $(SPARE_CHECK) DEF_FILE=$(PLACE_DIR)/tiler.def SPARE_USED=$(SPARE_CHECK_OUT)/no_such_list.txt \
		> $(SPARE_CHECK_OUT)/no_list.log 2>&1
	grep "^FAIL  used spares: .*cannot read the list" $(SPARE_CHECK_OUT)/no_list.log
