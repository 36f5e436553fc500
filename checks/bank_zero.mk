# Pool block at byte address 0 in each bank, on the RTL's banks
# Include after checks/checks.mk. The check prints one PASS or FAIL line.

BANK_ZERO_RTL ?= $(PROJECT_DIR)/rtl
BANK_ZERO_BUILD ?= $(CHECKS_BUILD)/bank-zero
BANK_ZERO_THREADS ?= $(CHECK_THREADS)
BANK_ZERO_SECONDS ?= 120

BANK_ZERO_SOURCES = $(MACRO_MODELS) $(PROJECT_DIR)/tb/cells/ICGx1_ASAP7_75t_R.sv \
	$(addprefix $(BANK_ZERO_RTL)/,clock_gate.sv state_ram.sv bin_bank.sv) $(CHECKS_DIR)/bank_zero_tb.sv

.PHONY: bank-zero-check bank-zero-check-selftest

bank-zero-check: BENCH_TOP := bank_zero_tb
bank-zero-check:
	@rm -rf $(BANK_ZERO_BUILD)
	@$(call bench_build,$(BANK_ZERO_BUILD),$(BANK_ZERO_SOURCES),$(BANK_ZERO_THREADS)) \
		|| { echo "FAIL  bank zero blocks: no testbench built on $(BANK_ZERO_RTL) (see $(BANK_ZERO_BUILD)/build.log)"; false; }
	@timeout $(BANK_ZERO_SECONDS) $(call bench_run,$(BANK_ZERO_BUILD),,$(BANK_ZERO_BUILD)/run.log); \
	status=$$?; log=$(BANK_ZERO_BUILD)/run.log; \
	verdict=$$(grep -E '^BANKS (PASS|FAIL) ' $$log | head -1); \
	case "$$status:$$verdict" in \
	"0:BANKS PASS "*) echo "PASS  bank zero blocks: $${verdict#BANKS PASS } on $(BANK_ZERO_RTL)" ;; \
	*:"BANKS FAIL "*) grep -m 3 '^CASE FAIL ' $$log | sed 's/^CASE FAIL /  /'; \
		echo "FAIL  bank zero blocks: on $(BANK_ZERO_RTL), $${verdict#BANKS FAIL }"; false ;; \
	*) echo "FAIL  bank zero blocks: no verdict on $(BANK_ZERO_RTL) (exit $$status), see $$log"; false ;; \
	esac

# The current bank without the LIST_BASE 0 term of its zero-block test, as
# release 1.7's first bank had it
BANK_ZERO_PLANT := $(CHECKS_BUILD)/bank-zero-selftest

bank-zero-check-selftest:
	@rm -rf $(BANK_ZERO_PLANT)
	@mkdir -p $(BANK_ZERO_PLANT)/rtl
	@cp $(PROJECT_DIR)/rtl/clock_gate.sv $(PROJECT_DIR)/rtl/state_ram.sv $(BANK_ZERO_PLANT)/rtl/
	@sed "/assign zero_exists/s/(list_base == '0) || //" $(PROJECT_DIR)/rtl/bin_bank.sv > $(BANK_ZERO_PLANT)/rtl/bin_bank.sv
	@! cmp -s $(PROJECT_DIR)/rtl/bin_bank.sv $(BANK_ZERO_PLANT)/rtl/bin_bank.sv \
		|| { echo "FAIL  bank zero blocks self-test: the plant changed nothing in rtl/bin_bank.sv"; false; }
	@$(CHECKS_MAKE) bank-zero-check BANK_ZERO_RTL=$(BANK_ZERO_PLANT)/rtl BANK_ZERO_BUILD=$(BANK_ZERO_PLANT)/build \
		> $(BANK_ZERO_PLANT)/check.log 2>&1; $(call expect_failure,$(BANK_ZERO_PLANT)/check.log,^FAIL  bank zero blocks: .*LIST_BASE 00000000, POOL_BLOCKS fffff)
