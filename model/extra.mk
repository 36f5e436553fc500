# Cases beside the locked bench, run on the same bench build

EXTRA_CASES := build/extra/cases
EXTRA_RUNS := +test=large_pool

.PHONY: extra-bench extra-bench-selftest

$(EXTRA_CASES)/large_pool.case: model/extra_cases.py model/gen_cases.py model/tiler_model.py
	python3 model/extra_cases.py --output $(EXTRA_CASES)

# $(call extra_runs,BENCH,LOG_FOLDER)
extra_runs = status=0; for arguments in $(EXTRA_RUNS); do \
		$(bench_name); log=$(2)/run.$$name.log; \
		$(1) +verilator+seed+1 $$arguments +cases=$(EXTRA_CASES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=1; \
		$(bench_verdict); \
	done

extra-bench: $(BENCH_BUILD)/verilator/bench $(EXTRA_CASES)/large_pool.case
	@$(call extra_runs,$<,$(BENCH_BUILD)/verilator); exit $$status

# The large pool must fail with bit 13 of the banks' pool count stuck at 0, a mutant
# that the locked bench's runs leave alive
EXTRA_PLANTED := build/extra/planted

extra-bench-selftest: $(EXTRA_CASES)/large_pool.case
	@mkdir -p $(EXTRA_PLANTED)/rtl $(EXTRA_PLANTED)/verilator
	@sed 's/^      pool_left <= pool_blocks;$$/      pool_left <= pool_blocks \& 20'"'"'hFDFFF;/' rtl/bin_bank.sv > $(EXTRA_PLANTED)/rtl/bin_bank.sv
	@! cmp -s rtl/bin_bank.sv $(EXTRA_PLANTED)/rtl/bin_bank.sv
	@verilator $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(EXTRA_PLANTED)/verilator -o bench \
		$(BENCH_MODELS) $(filter-out rtl/bin_bank.sv,$(BENCH_RTL)) $(EXTRA_PLANTED)/rtl/bin_bank.sv $(BENCH_FILES) \
		> $(EXTRA_PLANTED)/verilator/build.log 2>&1 || { grep -E '^%Error' $(EXTRA_PLANTED)/verilator/build.log | head; false; }
	@$(call extra_runs,$(EXTRA_PLANTED)/verilator/bench,$(EXTRA_PLANTED)); \
		if [ $$status -eq 0 ]; then echo "FAIL  extra bench self-test: the planted pool count passed"; exit 1; fi; \
		echo "PASS  extra bench self-test: the planted pool count fails the large pool"
