# Layer by layer comparison of two GDS files of the block, for the masks that a
# metal-only fix changes. GDS_BASE defaults to the grade's final GDS, and GDS_NEW
# must be given.
GDS_PYTHON := $(or $(PYTHON_EXE),$(shell command -v python3))
GDS_LAYERS = $(GDS_PYTHON) $(PROJECT_DIR)/flow/gds_layers.py --platform $(FLOW_HOME)/platforms/asap7
GDS_BASE ?= $(FINAL_DIR)/tiler.gds
GDS_NEW ?=
GDS_COMPARE_OUT ?= $(GRADE_BUILD)/gds-compare

# Report of GDS_BASE against a file, in a folder: $(call gds_compare,FILE,FOLDER)
gds_compare = mkdir -p $(2); \
	$(GDS_LAYERS) compare --threads 4 $(GDS_BASE) $(1) > $(2)/layers.txt 2>&1 || { tail -5 $(2)/layers.txt; false; }; \
	grep -E ' differs |^gds compare: ' $(2)/layers.txt

.PHONY: gds-compare gds-compare-selftest

gds-compare:
	@test -n "$(GDS_NEW)" || { echo "gds-compare: GDS_NEW must name the GDS to hold against $(GDS_BASE)"; false; }
	$(call gds_compare,$(GDS_NEW),$(GDS_COMPARE_OUT))

# The comparison must find no layer changed between the grade's GDS and itself,
# exactly M3 and M5 against a copy with a box added on M3 and a shape taken off
# M5, and must fail on a file that does not exist.
gds-compare-selftest:
	$(call gds_compare,$(GDS_BASE),$(GDS_COMPARE_OUT)/same)
	grep -qE '^gds compare: none of [0-9]+ layers differs' $(GDS_COMPARE_OUT)/same/layers.txt
	$(GDS_LAYERS) plant --add-layer M3 --remove-layer M5 $(GDS_BASE) $(GDS_COMPARE_OUT)/planted.gds
	$(call gds_compare,$(GDS_COMPARE_OUT)/planted.gds,$(GDS_COMPARE_OUT)/planted)
	grep -qE '^gds compare: 2 of [0-9]+ layers differ: M3 30/0, M5 50/0 \(' $(GDS_COMPARE_OUT)/planted/layers.txt
	test $$(grep -c ' differs ' $(GDS_COMPARE_OUT)/planted/layers.txt) -eq 2
	! $(GDS_LAYERS) compare $(GDS_BASE) $(GDS_COMPARE_OUT)/missing.gds > $(GDS_COMPARE_OUT)/missing.log 2>&1
	grep '^gds compare: FAIL cannot read .*missing.gds' $(GDS_COMPARE_OUT)/missing.log
