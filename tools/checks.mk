# Simulator command lines of the project's own checks

include $(PROJECT_DIR)/tools/sim.mk

# Compile and run a check's testbench:
# $(call check_simulation,TOP,SOURCES,CACHE_FOLDER,PLUSARG_FILE,PLUSARGS)
check_simulation = $(SIM_EXE) sim $(2) --top $(1) --timescale 1ns/1ps --seed $(SIM_SEED) \
	--threads 1 --build-threads $(SIM_THREADS) --cache $(3) $(if $(4),-f $(4)) $(5)

# Netlists run with the kit's cell models from X, without their specify blocks
check_netlist_simulation = $(call check_simulation,$(1),$(2),$(3),$(4),$(5)) -nospecify
