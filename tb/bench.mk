# Testbench runs, in Verilator as the sign-off bench check builds them and in the simulator

BENCH_DESIGN ?= design.json
BENCH_BUILD := build/tb
BENCH_TOP := tiler_tb
BENCH_FILES := tb/tiler_tb.sv

# Kit cells in the RTL have no models of their own outside sign-off, so tb/cells stands in.
BENCH_MODELS := $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv)

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_RUN_LIST := python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique -Itb -Irtl -j 4

# A run is named after its plusargs and passes on its closing BENCH PASS line.
bench_name = name=$$(echo "$$arguments" | tr -d + | tr ' ' ,)
bench_verdict = echo "$$name: $$(grep -E '^(BENCH|FIGURE) |cpu [0-9.]+ s' $$log | tr '\n' ' ')"; \
	tail -n 20 $$log | grep -v '^- ' | grep -v '^$$' | tail -n 1 | grep -q '^BENCH PASS$$' || status=1

.PHONY: bench bench-sim

$(BENCH_BUILD)/verilator/bench: $(BENCH_MODELS) $(wildcard rtl/*.sv) $(BENCH_FILES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/verilator -o bench \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { grep -E '^%Error' $(BENCH_BUILD)/verilator/build.log | head -20; false; }

bench: $(BENCH_BUILD)/verilator/bench
	@$(BENCH_RUN_LIST) | { status=0; while read -r arguments; do \
		$(bench_name); \
		log=$(BENCH_BUILD)/verilator/run.$$name.log; \
		$< +verilator+seed+1 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=1; \
		$(bench_verdict); \
	done; exit $$status; }

bench-sim:
	@mkdir -p $(BENCH_BUILD)/sim
	@$(BENCH_RUN_LIST) | { status=0; while read -r arguments; do \
		$(bench_name); \
		log=$(BENCH_BUILD)/sim/run.$$name.log; \
		$(call simulate,$(BENCH_TOP),$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES),rtl,$(BENCH_BUILD)/sim/cache,$$arguments +period_ns=$(BENCH_PERIOD)) \
			> $$log 2>&1 || status=1; \
		$(bench_verdict); \
	done; exit $$status; }

# The release check must fire on RTL where m_axi_bready leaves reset at 1
RELEASE_SELFTEST_BUILD := $(BENCH_BUILD)/release-selftest
RELEASE_PLANTED_RTL := $(RELEASE_SELFTEST_BUILD)/list_writer.sv
RELEASE_SELFTEST_LOG := $(RELEASE_SELFTEST_BUILD)/run.test=core_reset.log

.PHONY: bench-release-selftest

bench-release-selftest:
	@mkdir -p $(RELEASE_SELFTEST_BUILD)/verilator
	@sed "/if (!rst_n) begin/,/end else begin/s/m_axi_bready <= 1'b0;/m_axi_bready <= 1'b1;/" rtl/list_writer.sv > $(RELEASE_PLANTED_RTL)
	@! cmp -s rtl/list_writer.sv $(RELEASE_PLANTED_RTL)
	@verilator $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(RELEASE_SELFTEST_BUILD)/verilator -o bench \
		$(BENCH_MODELS) $(subst rtl/list_writer.sv,$(RELEASE_PLANTED_RTL),$(BENCH_RTL)) $(BENCH_FILES) \
		> $(RELEASE_SELFTEST_BUILD)/verilator/build.log 2>&1 \
		|| { grep -E '^%Error' $(RELEASE_SELFTEST_BUILD)/verilator/build.log | head -20; false; }
	@$(RELEASE_SELFTEST_BUILD)/verilator/bench +verilator+seed+1 +test=core_reset +period_ns=$(BENCH_PERIOD) \
		> $(RELEASE_SELFTEST_LOG) 2>&1; status=$$?; \
	grep -E 'first cycle after the core reset release|^BENCH ' $(RELEASE_SELFTEST_LOG); \
	test $$status -ne 0 && ! grep -q '^BENCH PASS$$' $(RELEASE_SELFTEST_LOG) \
		&& grep -q 'handshake output high in the first cycle after the core reset release: .* bready 1' $(RELEASE_SELFTEST_LOG)
