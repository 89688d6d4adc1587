# Reference model checks and the Murphi models

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL   := $(ROOT)/model
BUILD   ?= $(ROOT)/build/model
THREADS ?= 4
LIMIT   ?= 300
PYTHON  ?= python3
RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16

MESSAGE_FLAGS  := --deadlock-detection stuttering
PIPELINE_FLAGS := --deadlock-detection stuttering

# switch, then the error that the model must report with the switch off
MESSAGE_SWITCHES  := HOLD_UNTIL_OLDER_READS:spill.write.to.a.ring.place.whose.read.is.outstanding
PIPELINE_SWITCHES := FORWARD_S2_STATE_A:S1.used.a.stale.state.A \
                     FORWARD_S3_STATE_A:S1.used.a.stale.state.A \
                     FORWARD_S2_DROPPING:S1.used.a.stale.dropping.bit \
                     FORWARD_S2_LAW_START:mark.decided.on.a.stale.state.B \
                     USE_LAW_PENDING:mark.decided.on.a.stale.state.B \
                     CLEAR_PENDING_AFTER_WRITE:mark.decided.on.a.stale.state.B \
                     BUFFER_HIT_IN_S0:delivered.entry.has.no.data \
                     FIX_CUT_BESIDE_PARTNER:drain.overwrote.a.live.entry.of.the.partner.slot \
                     FIX_CUT_INTO_FREED_HEAD:drain.overwrote.a.live.entry.of.the.partner.slot \
                     FIX_MOVED_ENTRY:drain.overwrote.a.live.entry.of.the.partner.slot \
                     REFILL_FOLLOWS_PAIR_BITS:drain.overwrote.a.live.entry.of.the.partner.slot \
                     WRITE_PAIR_BIT:SRAM.read.found.no.entry.of.its.slot \
                     BYPASS_PAIR_WRITE:drain.overwrote.a.live.entry.of.the.partner.slot \
                     FIX_BUFFERED_PARTNER:drain.overwrote.a.live.entry.of.the.partner.slot

.PHONY: all reference models message pipeline counterexamples rumur-present

all: reference models counterexamples

reference:
	$(PYTHON) $(MODEL)/tqm_model.py --self-test
	mkdir -p $(BUILD)
	$(PYTHON) $(MODEL)/gen_codel_cases.py --output $(BUILD)/codel_trace.mem
	diff -q $(BUILD)/codel_trace.mem $(ROOT)/tests/cases/codel_trace.mem
	$(PYTHON) $(MODEL)/tqm_model.py --trace $(ROOT)/tests/cases/codel_trace.mem

models: message pipeline

rumur-present:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }

# rumur's verifier exits non-zero on an error, and timeout gives 124
define verify
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $(2) --output $(BUILD)/$(1).c $(3)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$(1).log | tail -1
endef

message: rumur-present
	$(call verify,message,$(MESSAGE_FLAGS),$(MODEL)/message.m)

pipeline: rumur-present
	$(call verify,pipeline,$(PIPELINE_FLAGS),$(MODEL)/pipeline.m)

# Each rule of the design that a switch removes must give its counterexample.
counterexamples: rumur-present
	mkdir -p $(BUILD)
	@set -e; for item in $(MESSAGE_SWITCHES:%=message:%) $(PIPELINE_SWITCHES:%=pipeline:%); do \
	  model=$${item%%:*}; rest=$${item#*:}; switch=$${rest%%:*}; expected=$${rest#*:}; \
	  name=$${model}_$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL)/$$model.m > $(BUILD)/$$name.m; \
	  grep -q "^  $$switch: false;" $(BUILD)/$$name.m || { echo "$$name: switch not found"; exit 1; }; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(BUILD)/$$name.log || { echo "$$name: wrong error"; tail -20 $(BUILD)/$$name.log; exit 1; }; \
	  echo "$$name: counterexample as expected, trace in $(BUILD)/$$name.log"; \
	done
