# Simulator command lines (Poppy, four-state)

SIM_EXE := poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4

# Compile and run a testbench: $(call simulate,TOP,SOURCES,MODULE_FOLDER,CACHE_FOLDER,PLUSARGS)
# Files without a time unit get the one that sign-off gives them.
simulate = $(SIM_EXE) sim $(2) -y $(3) +libext+.sv --timescale 1ns/1ps --top $(1) --seed $(SIM_SEED) \
	--threads 1 --build-threads $(SIM_THREADS) --cache $(4) $(5)

# The testbench in Verilator with a check's sources added, as tb/bench.mk builds it:
# $(call bench_build,FOLDER,SOURCES,THREADS)
bench_build = mkdir -p $(1) && verilator $(BENCH_VERILATOR_FLAGS) -j $(3) --top-module $(BENCH_TOP) --Mdir $(1) -o bench $(2) \
	> $(1)/build.log 2>&1 || { grep -E '^%Error' $(1)/build.log | head -20; false; }

# One run of that build into a log: $(call bench_run,FOLDER,PLUSARGS,LOG)
bench_run = $(1)/bench +verilator+seed+1 $(2) > $(3) 2>&1

# The same with every register and memory starting at zero: $(call bench_run_zeros,FOLDER,PLUSARGS,LOG)
bench_run_zeros = $(1)/bench +verilator+seed+1 +verilator+rand+reset+0 $(2) > $(3) 2>&1

# A text macro for the simulator: $(call sim_define,NAME)
sim_define = +define+$(1)
