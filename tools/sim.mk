# Simulator command lines (Poppy, four-state)

SIM_EXE := poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4

# Compile and run a testbench: $(call simulate,TOP,SOURCES,MODULE_FOLDER,CACHE_FOLDER,PLUSARGS)
# Files without a time unit get the one that sign-off gives them.
simulate = $(SIM_EXE) sim $(2) -y $(3) +libext+.sv --timescale 1ns/1ps --top $(1) --seed $(SIM_SEED) \
	--threads 1 --build-threads $(SIM_THREADS) --cache $(4) $(5)
