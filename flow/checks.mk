# Project checks beside the sign-off command
SHELL       := /bin/bash
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD       ?= $(CHECKS_ROOT)/build
THREADS     ?= 8
OPENROAD    ?= openroad

CHECKS_DIR     := $(BUILD)/checks
CHECK_SLICE_DB ?= $(BUILD)/tqm_slice/6_final.odb
CHECK_TOP_DB   ?= $(BUILD)/parma_tqm/6_final.odb

# Each check runs on one thread, except the database reads, which take
# THREADS. A check writes its files to a folder of its own and its log
# beside it.
CHECK_LOG = set -o pipefail; mkdir -p $(CHECKS_DIR) && cd $(CHECKS_ROOT) && $(1) 2>&1 | tee $(CHECKS_DIR)/$(2).log

SIGNOFF_CHECKS = check-four-state check-scan-shift-slice check-scan-shift-top check-slvt-slice check-slvt-top \
                 check-flat-timing check-clock-insertion

.PHONY: $(SIGNOFF_CHECKS)

check-four-state:
	$(call CHECK_LOG,scripts/four_state_reset.sh $(CHECKS_DIR)/four_state,four_state)

# Long one-slice runs, outside the sign-off's bench list and outside
# SIGNOFF_CHECKS: they fail on the present design and measure the open
# one-slice rate item.
.PHONY: bench-rate
bench-rate:
	$(call CHECK_LOG,BENCH_JOBS=$(THREADS) scripts/bench_rate.sh $(CHECKS_DIR)/bench_rate,bench_rate)

check-scan-shift-slice:
	$(call CHECK_LOG,THREADS=$(THREADS) scripts/scan_shift.sh tqm_slice $(CHECK_SLICE_DB) $(CHECKS_DIR)/scan_tqm_slice,scan_tqm_slice)

check-scan-shift-top:
	$(call CHECK_LOG,THREADS=$(THREADS) scripts/scan_shift.sh parma_tqm $(CHECK_TOP_DB) $(CHECKS_DIR)/scan_parma_tqm,scan_parma_tqm)

check-slvt-slice:
	$(call CHECK_LOG,SLVT_DB=$(CHECK_SLICE_DB) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/slvt_share.tcl,slvt_tqm_slice)

check-slvt-top:
	$(call CHECK_LOG,SLVT_DB=$(CHECK_TOP_DB) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/slvt_share.tcl,slvt_parma_tqm)

# flat timing and clock insertion through both levels
# Both SPEF files are extracted here from the final databases, so that they
# match the netlists that the final stage writes.
FLAT_DIR           := $(BUILD)/flat
FLAT_TOP_NETLIST   ?= $(BUILD)/parma_tqm/6_final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/tqm_slice/6_final.v
FLAT_TOP_SPEF      ?= $(FLAT_DIR)/parma_tqm.spef
FLAT_SLICE_SPEFS   ?= $(FLAT_DIR)/tqm_slice.spef
FLAT_ENV = THREADS=$(THREADS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEFS="$(FLAT_SLICE_SPEFS)"

# An extraction runs again when its database's content changes, not its date
# (the stage macro of flow.mk).
$(FLAT_DIR)/parma_tqm.spef: $(CHECK_TOP_DB) FORCE
	@$(call stage,$@,$<,,cd $(CHECKS_ROOT) && THREADS=$(THREADS) scripts/flat_timing.sh extract $< $@)

$(FLAT_DIR)/tqm_slice.spef: $(CHECK_SLICE_DB) FORCE
	@$(call stage,$@,$<,,cd $(CHECKS_ROOT) && THREADS=$(THREADS) scripts/flat_timing.sh extract $< $@)

check-flat-timing: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEFS)
	$(call CHECK_LOG,$(FLAT_ENV) scripts/flat_timing.sh timing $(FLAT_DIR),flat_timing)

check-clock-insertion: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEFS)
	$(call CHECK_LOG,$(FLAT_ENV) scripts/flat_timing.sh clock $(FLAT_DIR),clock_insertion)

# slice budget record from the flat slacks
# This reads the pin slacks that check-flat-timing leaves in FLAT_DIR and
# does not depend on that check, because a check that failed on slack is
# just when a rebudget is needed. The budgets before come from the slice SDC
# at BUDGET_BEFORE, the ones after from the working tree.
BUDGET_BEFORE ?= HEAD
BUDGET_RECORD ?= $(FLAT_DIR)/tqm_slice_budget.csv

.PHONY: budget-record

budget-record:
	$(call CHECK_LOG,git show $(BUDGET_BEFORE):constraints/tqm_slice.sdc > $(CHECKS_DIR)/tqm_slice_before.sdc && tclsh scripts/budget_record.tcl -flat $(FLAT_DIR) -before $(CHECKS_DIR)/tqm_slice_before.sdc -before_name "constraints/tqm_slice.sdc at $$(git rev-parse --short $(BUDGET_BEFORE))" -after constraints/tqm_slice.sdc -after_name constraints/tqm_slice.sdc -out $(BUDGET_RECORD),budget_record)

# own tests of the clock skew check, the rst_n path report and the budget record, in CI
SKEW_PASS_CASES = pass chain
SKEW_FAIL_CASES = unclocked no_clock no_derate two_sources reconverge xor no_register one_register twice no_arrival
RESET_FAIL_CASES = unbounded false cut

.PHONY: script-tests

script-tests:
	@mkdir -p $(CHECKS_DIR)/script_tests && cd $(CHECKS_ROOT) && \
	for name in $(SKEW_PASS_CASES); do \
	  CLOCK_SKEW_CASE=$$name sta -no_init -no_splash -exit tests/cases/clock_skew.tcl > $(CHECKS_DIR)/script_tests/skew_$$name.log 2>&1 \
	    || { echo "clock skew case $$name failed, see $(CHECKS_DIR)/script_tests/skew_$$name.log"; exit 1; }; \
	done; \
	for name in $(SKEW_FAIL_CASES); do \
	  if CLOCK_SKEW_CASE=$$name sta -no_init -no_splash -exit tests/cases/clock_skew.tcl > $(CHECKS_DIR)/script_tests/skew_$$name.log 2>&1; then \
	    echo "clock skew case $$name passed where it must fail"; exit 1; fi; \
	  grep -q '^FAIL: ' $(CHECKS_DIR)/script_tests/skew_$$name.log \
	    || { echo "clock skew case $$name ended without its FAIL line"; exit 1; }; \
	done; \
	RESET_PATHS_CASE=pass RESET_PATHS_OUT=$(CHECKS_DIR)/script_tests sta -no_init -no_splash -exit tests/cases/reset_paths.tcl > $(CHECKS_DIR)/script_tests/reset_pass.log 2>&1 \
	  || { echo "reset path case pass failed, see $(CHECKS_DIR)/script_tests/reset_pass.log"; exit 1; }; \
	for name in $(RESET_FAIL_CASES); do \
	  if RESET_PATHS_CASE=$$name RESET_PATHS_OUT=$(CHECKS_DIR)/script_tests sta -no_init -no_splash -exit tests/cases/reset_paths.tcl > $(CHECKS_DIR)/script_tests/reset_$$name.log 2>&1; then \
	    echo "reset path case $$name passed where it must fail"; exit 1; fi; \
	  grep -q '^FAIL: reset paths' $(CHECKS_DIR)/script_tests/reset_$$name.log \
	    || { echo "reset path case $$name ended without its FAIL line"; exit 1; }; \
	done; \
	tclsh tests/cases/budget_record.tcl $(CHECKS_DIR)/script_tests/budget_record > $(CHECKS_DIR)/script_tests/budget_record.log 2>&1 \
	  || { echo "budget record tests failed, see $(CHECKS_DIR)/script_tests/budget_record.log"; exit 1; }; \
	echo "script tests: $(words $(SKEW_PASS_CASES) $(SKEW_FAIL_CASES)) clock skew cases, $(words pass $(RESET_FAIL_CASES)) reset path cases and the budget record tests pass"
