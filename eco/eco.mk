# Release 1.2: the overflow interrupt as a functional ECO on release 1.1's database
# Include after flow/post_route.mk. Release 1.1's sources stay as they are, and the
# patches below are applied to a copy under build/.

ECO_NAME := overflow_irq
ECO_PATCHES := eco/overflow_irq_rtl.patch eco/overflow_irq_tb.patch
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(PROJECT_DIR)/$(ECO_BUILD)/synth
ECO_SIGNOFF_CONFIG := signoff/tiler_$(ECO_NAME).toml

# Patched copy
# The copy is made again on every call, but a file keeps its date when its content
# is unchanged, so later stages run again only for real changes.
.PHONY: eco-sources eco-patch-selftest eco-synth

eco-sources:
	python3 eco/apply.py --out $(ECO_SRC) $(ECO_PATCHES)

ECO_RTL_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json))

# The step must refuse a patch whose context is not in the frozen sources
ECO_SELFTEST := $(ECO_BUILD)/patch-selftest

eco-patch-selftest:
	mkdir -p $(ECO_SELFTEST)
	sed 's/^ \(        irq_enable       <= write_data\[3\];\)$$/ \1 \/\/ changed/' eco/overflow_irq_rtl.patch > $(ECO_SELFTEST)/context.patch
	! cmp -s eco/overflow_irq_rtl.patch $(ECO_SELFTEST)/context.patch
	! python3 eco/apply.py --out $(ECO_SELFTEST)/src $(ECO_SELFTEST)/context.patch > $(ECO_SELFTEST)/apply.log 2>&1
	grep "FAIL .*context.patch does not apply" $(ECO_SELFTEST)/apply.log

# Synthesis of the patched copy, with release 1.1's script and constraints
eco-synth: eco-sources
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) $(ECO_SYNTH)/tiler.v

$(ECO_SYNTH)/tiler.v: $(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*.sv) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH),$(FUNC_SDC),$(ECO_RTL_FILES))
