# Mures-TLR: build, check and sign off the tiler block

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/tiler.toml
SIGNOFF_THREADS ?= 4

# Installed flow scripts, also read by the synthesis script
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/ci.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
include model/extra.mk
include flow/flow.mk
include flow/post_route.mk
include flow/handoff.mk
include flow/picture.mk
include flow/counts.mk
include checks/checks.mk
include checks/gating/gating.mk

.PHONY: ci test cases-check model-test bench-signoff mutants early

# Everything that CI runs on each landing
ci: tools-check cases-check model-test bench-signoff extra-bench floorplan-check floorplan-check-selftest placed-check placed-check-selftest equivalence early-signoff

test: ci

# Reference model and its generated cases
cases-check:
	python3 model/gen_cases.py --check

model-test:
	python3 tests/test_model.py

# Lock, design, bench, coverage and mutant checks of the sign-off
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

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
