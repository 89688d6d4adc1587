# Parma-TQM: models, bench, flow and sign-off
SHELL   := /bin/bash
THREADS ?= 8

include flow/flow.mk

.PHONY: all model bench mutants coverage ci

all: slice-place

# protocol models, outside CI
model:
	$(MAKE) -C model

# testbench and mutants through the sign-off command
bench:
	signoff run signoff/parma_tqm.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/parma_tqm.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants

# line and branch coverage of every bench run, on two threads because CI runs
# it beside the mutants
coverage:
	signoff run signoff/parma_tqm.toml --only lock,design,coverage -j 2 --out build/signoff/coverage

# continuous integration: bench, mutants and coverage beside the slice flow
# through global placement, its floorplan check and the early checks of both
# levels, then the tests of the clock skew check and the budget record
ci:
	$(MAKE) -j3 mutants coverage early-ci THREADS=7
	$(MAKE) script-tests

include flow/checks.mk
