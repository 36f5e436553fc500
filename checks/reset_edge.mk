# Reset assertion reaching one group of flops an edge late, on the RTL
# Include after checks/checks.mk. The check prints one PASS or FAIL line.

RESET_EDGE_RTL ?= $(PROJECT_DIR)/rtl
RESET_EDGE_BUILD ?= $(CHECKS_BUILD)/reset-edge
RESET_EDGE_THREADS ?= $(CHECK_THREADS)
RESET_EDGE_SECONDS ?= 300

RESET_EDGE_SOURCES = $(MACRO_MODELS) $(wildcard $(PROJECT_DIR)/tb/cells/*.sv) \
	$(patsubst $(PROJECT_DIR)/rtl/%,$(RESET_EDGE_RTL)/%,$(RTL_FILES)) $(CHECKS_DIR)/reset_edge_tb.sv

# Each run holds one group, or none, through the first edge of its domain's reset
RESET_EDGE_RUNS := axil:none axil:mask axil:toggles axil:base-pool axil:control-target \
	core:none core:counter core:sticky

.PHONY: reset-edge-check reset-edge-check-selftest

reset-edge-check: BENCH_TOP := reset_edge_tb
reset-edge-check:
	@rm -rf $(RESET_EDGE_BUILD)
	@$(call bench_build,$(RESET_EDGE_BUILD),$(RESET_EDGE_SOURCES),$(RESET_EDGE_THREADS)) \
		|| { echo "FAIL  reset edges: no testbench built on $(RESET_EDGE_RTL), so some group's flops may be missing (see $(RESET_EDGE_BUILD)/build.log)"; false; }
	@printf '%s\n' $(RESET_EDGE_RUNS) | xargs -P $(RESET_EDGE_THREADS) -I RUN sh -c \
		'run=RUN; domain=$${run%%:*}; group=$${run##*:}; timeout $(RESET_EDGE_SECONDS) $(call bench_run,$(RESET_EDGE_BUILD),+domain=$$domain +group=$$group,$(RESET_EDGE_BUILD)/run.$$domain-$$group.log)' \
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
		echo "PASS  reset edges: $$trials trials in $$groups groups on $(RESET_EDGE_RTL)"; \
	else echo "FAIL  reset edges: on $(RESET_EDGE_RTL), $$failed"; fi; \
	exit $$status

# The current RTL with the register slave's logic on the gate copy of its reset,
# which falls with the pin as release 1.6's single copy did
RESET_EDGE_PLANT := $(CHECKS_BUILD)/reset-edge-selftest

reset-edge-check-selftest:
	@rm -rf $(RESET_EDGE_PLANT)
	@mkdir -p $(RESET_EDGE_PLANT)/rtl
	@cp $(PROJECT_DIR)/rtl/*.sv $(RESET_EDGE_PLANT)/rtl/
	@sed 's/^\( *\.axil_rst_n  *\)(axil_reset_n)/\1(axil_gate_reset_n)/' $(PROJECT_DIR)/rtl/tiler.sv > $(RESET_EDGE_PLANT)/rtl/tiler.sv
	@! cmp -s $(PROJECT_DIR)/rtl/tiler.sv $(RESET_EDGE_PLANT)/rtl/tiler.sv \
		|| { echo "FAIL  reset edges self-test: the plant changed nothing in rtl/tiler.sv"; false; }
	@$(CHECKS_MAKE) reset-edge-check RESET_EDGE_RTL=$(RESET_EDGE_PLANT)/rtl RESET_EDGE_BUILD=$(RESET_EDGE_PLANT)/build \
		> $(RESET_EDGE_PLANT)/check.log 2>&1; $(call expect_failure,$(RESET_EDGE_PLANT)/check.log,^FAIL  reset edges: .*register-slave mask flop)
