# Reset assertion or release reaching some flops an edge late, on the RTL
# Include after checks/checks.mk. The check prints one PASS or FAIL line.

RESET_EDGE_RTL ?= $(PROJECT_DIR)/rtl
RESET_EDGE_BUILD ?= $(CHECKS_BUILD)/reset-edge
RESET_EDGE_THREADS ?= $(CHECK_THREADS)
RESET_EDGE_SECONDS ?= 300

# The two synchronizer flops of each reset that take the release asynchronously.
# Release 1.7's first RTL (ffefeeb) names them stage1 and logic_stage1.
RESET_EDGE_LATE_FLOPS ?= stage1 gate_stage
LATE_FLOP_A = $(word 1,$(RESET_EDGE_LATE_FLOPS))
LATE_FLOP_B = $(word 2,$(RESET_EDGE_LATE_FLOPS))

RESET_EDGE_SOURCES = $(MACRO_MODELS) $(wildcard $(PROJECT_DIR)/tb/cells/*.sv) \
	$(patsubst $(PROJECT_DIR)/rtl/%,$(RESET_EDGE_RTL)/%,$(RTL_FILES)) $(CHECKS_DIR)/reset_edge_tb.sv \
	$(call sim_define,LATE_FLOP_A=$(LATE_FLOP_A)) $(call sim_define,LATE_FLOP_B=$(LATE_FLOP_B))

# Each run holds one group, or none, through the first edge of its domain's reset,
# or one synchronizer flop, or none, through the first edge after its release
RESET_EDGE_RUNS ?= axil:none axil:mask axil:toggles axil:base-pool axil:control-target \
	core:none core:counter core:sticky \
	$(foreach domain,axil-release core-release,$(domain):none $(domain):$(LATE_FLOP_A) $(domain):$(LATE_FLOP_B))

.PHONY: reset-edge-check reset-edge-check-selftest

reset-edge-check: BENCH_TOP := reset_edge_tb
reset-edge-check:
	@rm -rf $(RESET_EDGE_BUILD)
	@$(call bench_build,$(RESET_EDGE_BUILD),$(RESET_EDGE_SOURCES),$(RESET_EDGE_THREADS)) \
		|| { echo "FAIL  reset edges: no testbench built on $(RESET_EDGE_RTL), so some group's flops or the late flops ($(RESET_EDGE_LATE_FLOPS)) may be missing (see $(RESET_EDGE_BUILD)/build.log)"; false; }
	@printf '%s\n' $(RESET_EDGE_RUNS) | xargs -P $(RESET_EDGE_THREADS) -I RUN sh -c \
		'run=RUN; domain=$${run%%:*}; group=$${run##*:}; timeout $(RESET_EDGE_SECONDS) $(call bench_run,$(RESET_EDGE_BUILD),+domain=$$domain +group=$$group +late_a=$(LATE_FLOP_A) +late_b=$(LATE_FLOP_B),$(RESET_EDGE_BUILD)/run.$$domain-$$group.log)' \
		|| true
	@status=0; groups=0; trials=0; failed=""; \
	for run in $(RESET_EDGE_RUNS); do \
		log=$(RESET_EDGE_BUILD)/run.$${run%%:*}-$${run##*:}.log; groups=$$((groups + 1)); \
		verdict=$$(grep -E '^EDGES (PASS|FAIL) ' $$log | head -1); \
		case "$$verdict" in \
		"EDGES PASS "*) trials=$$((trials + $$(echo "$$verdict" | sed -E 's/.*: ([0-9]+) trials$$/\1/'))) ;; \
		"EDGES FAIL "*) status=1; failed="$$failed$${failed:+, }$${verdict#EDGES FAIL }"; grep -m 2 '^EDGE FAIL ' $$log | sed 's/^EDGE FAIL /  /' ;; \
		*) status=1; failed="$$failed$${failed:+, }$$run: no verdict, see $$log" ;; \
		esac; \
	done; \
	if [ $$status -eq 0 ]; then \
		echo "PASS  reset edges: $$trials trials in $$groups groups on $(RESET_EDGE_RTL), releases with $(LATE_FLOP_A) or $(LATE_FLOP_B) late"; \
	else echo "FAIL  reset edges: on $(RESET_EDGE_RTL), $$failed"; fi; \
	exit $$status

# The current RTL with the register slave's logic on the gate copy of its reset,
# which falls with the pin as release 1.6's single copy did, and then with the
# gate flop sampling the synchronizer's second stage, so that the handshake
# gates open one edge after the logic leaves reset, as ffefeeb's did when its
# gate chain's first flop took the release late
RESET_EDGE_PLANT := $(CHECKS_BUILD)/reset-edge-selftest
RESET_EDGE_RELEASE_PLANT := $(CHECKS_BUILD)/reset-edge-release-selftest

reset-edge-check-selftest:
	@rm -rf $(RESET_EDGE_PLANT)
	@mkdir -p $(RESET_EDGE_PLANT)/rtl
	@cp $(PROJECT_DIR)/rtl/*.sv $(RESET_EDGE_PLANT)/rtl/
	@sed 's/^\( *\.axil_rst_n  *\)(axil_reset_n)/\1(axil_gate_reset_n)/' $(PROJECT_DIR)/rtl/tiler.sv > $(RESET_EDGE_PLANT)/rtl/tiler.sv
	@! cmp -s $(PROJECT_DIR)/rtl/tiler.sv $(RESET_EDGE_PLANT)/rtl/tiler.sv \
		|| { echo "FAIL  reset edges self-test: the plant changed nothing in rtl/tiler.sv"; false; }
	@$(CHECKS_MAKE) reset-edge-check RESET_EDGE_RTL=$(RESET_EDGE_PLANT)/rtl RESET_EDGE_BUILD=$(RESET_EDGE_PLANT)/build \
		> $(RESET_EDGE_PLANT)/check.log 2>&1; $(call expect_failure,$(RESET_EDGE_PLANT)/check.log,^FAIL  reset edges: .*register-slave mask flop)
	@rm -rf $(RESET_EDGE_RELEASE_PLANT)
	@mkdir -p $(RESET_EDGE_RELEASE_PLANT)/rtl
	@cp $(PROJECT_DIR)/rtl/*.sv $(RESET_EDGE_RELEASE_PLANT)/rtl/
	@sed "s/^\( *gate_stage <= \)1'b1;/\1stage2;/" $(PROJECT_DIR)/rtl/reset_sync.sv > $(RESET_EDGE_RELEASE_PLANT)/rtl/reset_sync.sv
	@! cmp -s $(PROJECT_DIR)/rtl/reset_sync.sv $(RESET_EDGE_RELEASE_PLANT)/rtl/reset_sync.sv \
		|| { echo "FAIL  reset edges self-test: the plant changed nothing in rtl/reset_sync.sv"; false; }
	@$(CHECKS_MAKE) reset-edge-check RESET_EDGE_RTL=$(RESET_EDGE_RELEASE_PLANT)/rtl RESET_EDGE_BUILD=$(RESET_EDGE_RELEASE_PLANT)/build \
		RESET_EDGE_RUNS="axil-release:none core-release:none" \
		> $(RESET_EDGE_RELEASE_PLANT)/check.log 2>&1; \
	$(call expect_failure,$(RESET_EDGE_RELEASE_PLANT)/check.log,^FAIL  reset edges: .*register-slave release, no flop late: [0-9]+ of [0-9]+ trials .*pins never showed)
