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

.PHONY: check-four-state check-scan-shift-slice check-scan-shift-top check-slvt-slice check-slvt-top

check-four-state:
	$(call CHECK_LOG,scripts/four_state_reset.sh $(CHECKS_DIR)/four_state,four_state)

check-scan-shift-slice:
	$(call CHECK_LOG,THREADS=$(THREADS) scripts/scan_shift.sh tqm_slice $(CHECK_SLICE_DB) $(CHECKS_DIR)/scan_tqm_slice,scan_tqm_slice)

check-scan-shift-top:
	$(call CHECK_LOG,THREADS=$(THREADS) scripts/scan_shift.sh parma_tqm $(CHECK_TOP_DB) $(CHECKS_DIR)/scan_parma_tqm,scan_parma_tqm)

check-slvt-slice:
	$(call CHECK_LOG,SLVT_DB=$(CHECK_SLICE_DB) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/slvt_share.tcl,slvt_tqm_slice)

check-slvt-top:
	$(call CHECK_LOG,SLVT_DB=$(CHECK_TOP_DB) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/slvt_share.tcl,slvt_parma_tqm)
