# Checks of the clock gating of release 1.3
# Include after tb/bench.mk and checks/checks.mk. Each check prints one PASS or FAIL line.

GATING_DIR := $(PROJECT_DIR)/checks/gating
GATING_BUILD := $(GRADE_BUILD)/gating
GATING_THREADS ?= 3
RELEASE12_COMMIT ?= ea260ee

# The bench's own runs, then longer and denser L2 stalls
GATING_STALL_RUNS := '+test=random +seed=3 +stall_pct=60' '+test=random +seed=4 +stall_pct=90' \
	'+test=workload +stall_pct=40' '+test=lists +stall_pct=80'
GATING_PLANT_RUNS := '+test=workload +latency_min=60' '+test=random +seed=2 +stall_pct=30'

gating_run_list = { $(BENCH_RUN_LIST); for arguments in $(GATING_STALL_RUNS); do echo "$$arguments"; done; }

# Release 1.2 leaves out what later releases changed at the ports, so the checks
# against it skip the runs that reach those changes: registers reads CTRL bit 5
# (CULL_FRONT), the twelfth run plays front-face culling and the pool block at
# address 0, and the reset runs see a reset's assertion in the logic one edge
# later than release 1.2 did.
LOCKSTEP_SKIPPED := test=registers|test=cull_front|test=axil_reset|test=core_reset|overflow_irq=resets
lockstep_run_list = $(gating_run_list) | grep -vE '$(LOCKSTEP_SKIPPED)'

# Every run of a build, each judged by its closing lines:
# $(call gating_runs,FOLDER,RUNNER,PASS_PATTERN,PASS_COUNT,NAME[,RUN_LIST])
gating_runs = $(call $(or $(6),gating_run_list)) | { status=0; runs=0; while read -r arguments; do \
	$(bench_name); log=$(1)/run.$$name.log; runs=$$((runs + 1)); \
	$(call $(2),$(1),$$arguments +period_ns=$(BENCH_PERIOD),$$log); \
	passes=$$(grep -c '$(3)' $$log); \
	if grep -vE '^(SHADOW|LOCKSTEP|INJECT) ' $$log | tail -n 20 | grep -v '^- ' | grep -v '^$$' | tail -n 1 | grep -q '^BENCH PASS$$' && [ $$passes -eq $(4) ]; then \
		echo "  $$name: BENCH PASS, $$passes of $(4) $(5) checks passed"; \
	else echo "  $$name: $$(grep -E '^BENCH |FAIL' $$log | head -3 | tr '\n' ' ')"; grep -m 3 'MISMATCH' $$log | sed 's/^/    /'; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  $(5): $$runs bench runs"; else echo "FAIL  $(5): see $(1)"; fi; exit $$status; }

# A planted copy must fail at least one run with the given line:
# $(call gating_plant,FOLDER,RUNNER,SOURCES,PATTERN,NAME)
gating_plant = $(call bench_build,$(1),$(3),$(GATING_THREADS)) && \
	{ caught=""; for arguments in $(GATING_PLANT_RUNS); do \
		$(bench_name); log=$(1)/run.$$name.log; \
		$(call $(2),$(1),$$arguments +period_ns=$(BENCH_PERIOD),$$log); \
		echo "  $$name: $$(grep -m 1 -E '$(4)' $$log) $$(grep -E '^BENCH (PASS|FAIL)' $$log | head -1)"; \
		grep -qE '$(4)' $$log && caught="$$caught $$name"; \
	done; \
	if [ -n "$$caught" ]; then echo "PASS  $(5): caught in$$caught"; else echo "FAIL  $(5): not caught"; false; fi; }

.PHONY: gating-checks gating-checks-selftest gating-shadow gating-shadow-selftest gating-lockstep gating-lockstep-selftest

gating-checks:
	@status=0; for check in gating-state-ram gating-shadow gating-lockstep gating-inject gating-pass-config gating-clear-reset; do $(CHECKS_MAKE) $$check || status=1; done; exit $$status

gating-checks-selftest:
	@status=0; for check in gating-state-ram-selftest gating-shadow-selftest gating-lockstep-selftest gating-inject-selftest gating-pass-config-selftest gating-clear-reset-selftest; do $(CHECKS_MAKE) $$check || status=1; done; exit $$status

# State RAM shadow: the loop stage's word against a copy of each RAM
SHADOW_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(GATING_DIR)/state_shadow.sv $(BENCH_FILES)

gating-shadow:
	@$(call bench_build,$(GATING_BUILD)/shadow,$(SHADOW_SOURCES),$(GATING_THREADS))
	@$(call gating_runs,$(GATING_BUILD)/shadow,bench_run,^SHADOW PASS,4,gating shadow)

# Three bypass faults in copies of the bank: held_word from the raw RAM output, and the
# forwarding and older copies left out of the word select
PLANT_BUILD := $(GATING_BUILD)/shadow-selftest
PLANTS ?= held forward older

gating-shadow-selftest:
	@status=0; for plant in $(PLANTS); do \
		mkdir -p $(PLANT_BUILD)/$$plant; \
		sed -f $(GATING_DIR)/plants/$$plant.sed rtl/bin_bank.sv > $(PLANT_BUILD)/$$plant/bin_bank.sv; \
		if cmp -s rtl/bin_bank.sv $(PLANT_BUILD)/$$plant/bin_bank.sv; then echo "FAIL  gating shadow self-test: plant $$plant changed nothing"; status=1; continue; fi; \
		$(call gating_plant,$(PLANT_BUILD)/$$plant,bench_run,$(BENCH_MODELS) $(subst rtl/bin_bank.sv,$(PLANT_BUILD)/$$plant/bin_bank.sv,$(BENCH_RTL)) $(GATING_DIR)/state_shadow.sv $(BENCH_FILES),^SHADOW FAIL,gating shadow self-test $$plant) || status=1; \
	done; exit $$status

# Release 1.2 in lockstep with the current RTL, from all-zero registers so that both start alike
RELEASE12_RTL := $(GATING_BUILD)/release12/rtl
LOCKSTEP_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(wildcard $(RELEASE12_RTL)/*.sv) $(GATING_DIR)/lockstep.sv $(BENCH_FILES)

.PHONY: release12-rtl
release12-rtl:
	@rm -rf $(RELEASE12_RTL)
	@python3 $(GATING_DIR)/release12.py --commit $(RELEASE12_COMMIT) --output $(RELEASE12_RTL) \
		|| { echo "FAIL  gating lockstep: no release 1.2 RTL"; false; }

gating-lockstep: release12-rtl
	@$(CHECKS_MAKE) gating-lockstep-runs

.PHONY: gating-lockstep-runs
gating-lockstep-runs:
	@$(call bench_build,$(GATING_BUILD)/lockstep,$(LOCKSTEP_SOURCES),$(GATING_THREADS))
	@$(call gating_runs,$(GATING_BUILD)/lockstep,bench_run_zeros,^LOCKSTEP PASS,1,gating lockstep,lockstep_run_list)

# Two faults in copies of the current RTL: the list base of the pass never loads, and the
# action record skips HEAD and FLUSH
LOCKSTEP_PLANT_BUILD := $(GATING_BUILD)/lockstep-selftest

gating-lockstep-selftest: release12-rtl
	@$(CHECKS_MAKE) gating-lockstep-selftest-runs

.PHONY: gating-lockstep-selftest-runs
gating-lockstep-selftest-runs:
	@status=0; for plant in base:list_builder action:bin_bank; do \
		plant_name=$${plant%%:*}; file=$${plant##*:}; folder=$(LOCKSTEP_PLANT_BUILD)/$$plant_name; mkdir -p $$folder; \
		sed -f $(GATING_DIR)/plants/$$plant_name.sed rtl/$$file.sv > $$folder/$$file.sv; \
		if cmp -s rtl/$$file.sv $$folder/$$file.sv; then echo "FAIL  gating lockstep self-test: plant $$plant_name changed nothing"; status=1; continue; fi; \
		sources=$$(echo "$(LOCKSTEP_SOURCES)" | sed "s| rtl/$$file.sv| $$folder/$$file.sv|"); \
		$(call gating_plant,$$folder,bench_run_zeros,$$sources,^LOCKSTEP FAIL,gating lockstep self-test $$plant_name) || status=1; \
	done; exit $$status

# Clear copies of the register slave from power-up and after each reset in mid-pass, four-state,
# on the RTL and on the synthesized netlist
CLEAR_NETLIST ?= $(SYNTH_DIR)/tiler.v
CLEAR_BUILD := $(GATING_BUILD)/clear
CLEAR_RTL_SOURCES = $(GATING_DIR)/clear_reset_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(wildcard $(PROJECT_DIR)/tb/cells/*.sv)

.PHONY: gating-clear-reset gating-clear-reset-selftest

gating-clear-reset: $(CELL_MODELS) $(CLEAR_NETLIST)
	@mkdir -p $(CLEAR_BUILD)
	@status=0; \
	$(call check_simulation,clear_reset_tb,$(CLEAR_RTL_SOURCES),$(CLEAR_BUILD)/cache-rtl) \
		> $(CLEAR_BUILD)/rtl.log 2>&1; $(call verdict,clear copies,$(CLEAR_BUILD)/rtl.log) || status=1; \
	test -f $(CLEAR_NETLIST) || { echo "FAIL  clear copies: no netlist at $(CLEAR_NETLIST)"; exit 1; }; \
	$(call check_netlist_simulation,clear_reset_tb,$(GATING_DIR)/clear_reset_tb.sv $(CLEAR_NETLIST) $(CELL_MODELS) $(MACRO_MODELS),$(CLEAR_BUILD)/cache-netlist,,$(call sim_define,NETLIST)) \
		> $(CLEAR_BUILD)/netlist.log 2>&1; $(call verdict,clear copies,$(CLEAR_BUILD)/netlist.log) || status=1; \
	grep -h '^CLEAR RESET unknown' $(CLEAR_BUILD)/rtl.log $(CLEAR_BUILD)/netlist.log | sed 's/^/  /'; \
	exit $$status

# The RTL with the sticky status bits reset to unknown
gating-clear-reset-selftest:
	@mkdir -p $(CLEAR_BUILD)/selftest
	@sed -f $(GATING_DIR)/plants/sticky.sed $(PROJECT_DIR)/rtl/axil_regs.sv > $(CLEAR_BUILD)/selftest/axil_regs.sv
	@! cmp -s $(PROJECT_DIR)/rtl/axil_regs.sv $(CLEAR_BUILD)/selftest/axil_regs.sv
	@$(call check_simulation,clear_reset_tb,$(subst $(PROJECT_DIR)/rtl/axil_regs.sv,$(CLEAR_BUILD)/selftest/axil_regs.sv,$(CLEAR_RTL_SOURCES)),$(CLEAR_BUILD)/selftest/cache) \
		> $(CLEAR_BUILD)/selftest/run.log 2>&1; $(call expect_failure,$(CLEAR_BUILD)/selftest/run.log,^FAIL  clear copies: .*STATUS reads)

# State RAM wrapper alone, four-state
STATE_RAM_BUILD := $(GATING_BUILD)/state-ram
STATE_RAM_SOURCES = $(GATING_DIR)/state_ram_tb.sv $(PROJECT_DIR)/rtl/state_ram.sv $(PROJECT_DIR)/rtl/clock_gate.sv \
	$(PROJECT_DIR)/tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: gating-state-ram gating-state-ram-selftest

gating-state-ram:
	@mkdir -p $(STATE_RAM_BUILD)
	@$(call check_simulation,state_ram_tb,$(STATE_RAM_SOURCES) $(PROJECT_DIR)/tb/macros/fakeregfile_128x64.sv,$(STATE_RAM_BUILD)/cache) \
		> $(STATE_RAM_BUILD)/run.log 2>&1; $(call verdict,state RAM gates,$(STATE_RAM_BUILD)/run.log)

# A copy of the macro model that returns the old word on a same-edge read
gating-state-ram-selftest:
	@mkdir -p $(STATE_RAM_BUILD)/selftest
	@sed -f $(GATING_DIR)/plants/collision.sed $(PROJECT_DIR)/tb/macros/fakeregfile_128x64.sv > $(STATE_RAM_BUILD)/selftest/fakeregfile_128x64.sv
	@! cmp -s $(PROJECT_DIR)/tb/macros/fakeregfile_128x64.sv $(STATE_RAM_BUILD)/selftest/fakeregfile_128x64.sv
	@$(call check_simulation,state_ram_tb,$(STATE_RAM_SOURCES) $(STATE_RAM_BUILD)/selftest/fakeregfile_128x64.sv,$(STATE_RAM_BUILD)/selftest/cache) \
		> $(STATE_RAM_BUILD)/selftest/run.log 2>&1; $(call expect_failure,$(STATE_RAM_BUILD)/selftest/run.log,^FAIL  state RAM gates: 1 of 8)
	@grep '^STATE RAM' $(STATE_RAM_BUILD)/selftest/run.log | sed 's/^/  /'

# List base of the pass: marker-only passes, a write in mid-pass and each reset in mid-pass
PASS_CONFIG_BUILD := $(GATING_BUILD)/pass-config
PASS_CONFIG_SOURCES = $(GATING_DIR)/pass_config_tb.sv $(MACRO_MODELS) $(wildcard $(PROJECT_DIR)/tb/cells/*.sv)

.PHONY: gating-pass-config gating-pass-config-selftest

gating-pass-config:
	@mkdir -p $(PASS_CONFIG_BUILD)
	@$(call check_simulation,pass_config_tb,$(PASS_CONFIG_SOURCES) $(RTL_FILES),$(PASS_CONFIG_BUILD)/cache) \
		> $(PASS_CONFIG_BUILD)/run.log 2>&1; $(call verdict,pass configuration,$(PASS_CONFIG_BUILD)/run.log)

# The list base gate never opens
gating-pass-config-selftest:
	@mkdir -p $(PASS_CONFIG_BUILD)/selftest
	@sed -f $(GATING_DIR)/plants/base.sed $(PROJECT_DIR)/rtl/list_builder.sv > $(PASS_CONFIG_BUILD)/selftest/list_builder.sv
	@! cmp -s $(PROJECT_DIR)/rtl/list_builder.sv $(PASS_CONFIG_BUILD)/selftest/list_builder.sv
	@$(call check_simulation,pass_config_tb,$(PASS_CONFIG_SOURCES) $(subst $(PROJECT_DIR)/rtl/list_builder.sv,$(PASS_CONFIG_BUILD)/selftest/list_builder.sv,$(RTL_FILES)),$(PASS_CONFIG_BUILD)/selftest/cache) \
		> $(PASS_CONFIG_BUILD)/selftest/run.log 2>&1; $(call expect_failure,$(PASS_CONFIG_BUILD)/selftest/run.log,^FAIL  pass configuration: 7 of 7)

# Random values in the bank's gated fields while unqualified, with the shadow and the lockstep
INJECT_BUILD := $(GATING_BUILD)/inject
inject_bank = { sed -f $(GATING_DIR)/plants/inject.sed $(1) | sed '$$d'; cat $(GATING_DIR)/inject_bank.svh; echo endmodule; } > $(2)
inject_sources = $(BENCH_MODELS) $(subst rtl/bin_bank.sv,$(1),$(BENCH_RTL)) $(wildcard $(RELEASE12_RTL)/*.sv) \
	$(GATING_DIR)/state_shadow.sv $(GATING_DIR)/lockstep.sv $(BENCH_FILES)

.PHONY: gating-inject gating-inject-runs gating-inject-selftest gating-inject-selftest-runs

gating-inject: release12-rtl
	@$(CHECKS_MAKE) gating-inject-runs

gating-inject-runs:
	@mkdir -p $(INJECT_BUILD)
	@$(call inject_bank,rtl/bin_bank.sv,$(INJECT_BUILD)/bin_bank.sv)
	@test $$(grep -c 'always @(posedge [a-z]*_clock)' $(INJECT_BUILD)/bin_bank.sv) -eq 5 || { echo "FAIL  gating injection: the bank's gated blocks not found"; false; }
	@$(call bench_build,$(INJECT_BUILD),$(call inject_sources,$(INJECT_BUILD)/bin_bank.sv),$(GATING_THREADS))
	@$(call gating_runs,$(INJECT_BUILD),bench_run_zeros,^\(SHADOW\|LOCKSTEP\) PASS,5,gating injection,lockstep_run_list)

# A reader that takes the loop stage's fields without its command
gating-inject-selftest: release12-rtl
	@$(CHECKS_MAKE) gating-inject-selftest-runs

gating-inject-selftest-runs:
	@mkdir -p $(INJECT_BUILD)/selftest
	@sed -f $(GATING_DIR)/plants/full.sed rtl/bin_bank.sv > $(INJECT_BUILD)/selftest/planted.sv
	@! cmp -s rtl/bin_bank.sv $(INJECT_BUILD)/selftest/planted.sv
	@$(call inject_bank,$(INJECT_BUILD)/selftest/planted.sv,$(INJECT_BUILD)/selftest/bin_bank.sv)
	@$(call gating_plant,$(INJECT_BUILD)/selftest,bench_run_zeros,$(call inject_sources,$(INJECT_BUILD)/selftest/bin_bank.sv),^(SHADOW|LOCKSTEP) FAIL,gating injection self-test)
