# Pictures of the final layout for the README and the run records
# Include after flow/flow.mk.

PICTURE_DIR := $(GRADE_BUILD)/pictures
PICTURE_THREADS := 2
CLOCK_PICTURE_DEF ?= $(FINAL_DIR)/tiler.def

.PHONY: clock-picture

clock-picture:
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/tiler_clock.png
	test -f $(CLOCK_PICTURE_DEF) || { echo "no layout at $(CLOCK_PICTURE_DEF)"; false; }
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_picture.tcl $(PICTURE_TOOL_VARS) NUM_CORES=$(PICTURE_THREADS) \
		DEF_FILE=$(CLOCK_PICTURE_DEF) IMAGE_FILE=$(PICTURE_DIR)/tiler_clock.png \
		> $(PICTURE_DIR)/clock_picture.log 2>&1 || { tail -20 $(PICTURE_DIR)/clock_picture.log; false; }
	test -s $(PICTURE_DIR)/tiler_clock.png
	grep -E '^(tri_|m_axi_|s_axil_|clock nets)' $(PICTURE_DIR)/clock_picture.log

# Spare clusters over the placed logic
SPARE_PICTURE_DEF ?= $(FINAL_DIR)/tiler.def

.PHONY: spare-picture

spare-picture:
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/tiler_spares.png
	test -f $(SPARE_PICTURE_DEF) || { echo "no layout at $(SPARE_PICTURE_DEF)"; false; }
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_picture.tcl $(PICTURE_TOOL_VARS) NUM_CORES=$(PICTURE_THREADS) \
		DEF_FILE=$(SPARE_PICTURE_DEF) IMAGE_FILE=$(PICTURE_DIR)/tiler_spares.png \
		> $(PICTURE_DIR)/spare_picture.log 2>&1 || { tail -20 $(PICTURE_DIR)/spare_picture.log; false; }
	test -s $(PICTURE_DIR)/tiler_spares.png
	grep '^spare_picture:' $(PICTURE_DIR)/spare_picture.log
