# Speed grades
# Each grade is a sign-off level of its own, built by the same scripts from the same
# RTL into the same floorplan, pins, grid and chains. Only the settings below differ
# between grades. Pick one with GRADE=NAME on make's command line.

GRADES := tiler tiler_1200
GRADE ?= tiler

# The first grade builds in build/ itself, any other in a folder of its name there
grade_build = $(PROJECT_DIR)/build$(if $(filter-out tiler,$(1)),/$(1))
GRADE_BUILD := $(call grade_build,$(GRADE))

# 1.067 GHz, the LPDDR5X-8533 fabric clock
ifeq ($(GRADE),tiler)
GRADE_SDC := $(PROJECT_DIR)/constraints/func.sdc
GRADE_DESIGN := $(PROJECT_DIR)/design.json

# 1.2 GHz, the LPDDR5X-9600 fabric clock
else ifeq ($(GRADE),tiler_1200)
GRADE_SDC := $(PROJECT_DIR)/constraints/func_1200.sdc
GRADE_DESIGN := $(PROJECT_DIR)/design_1200.json

# The east branch's outputs and the paths into its flops share less of the
# shorter period, and the trim stopped 11.5 ps apart where the next swap took the
# hold into the east flops to 9.3 ps at FF. The sign-off reads hold about 2 ps
# under the flow here, so 8 ps keeps the hold goal of 5 ps.
TRIM_HOLD_MARGIN := 8

else
$(error GRADE is $(GRADE), and must be one of $(GRADES))
endif

SIGNOFF_CONFIG := signoff/$(GRADE).toml
