# Parma-TQM: models, bench, flow and sign-off
SHELL   := /bin/bash
THREADS ?= 8

include flow/flow.mk

.PHONY: all model bench mutants ci

all: slice-place

# protocol models, outside CI
model:
	$(MAKE) -C model

# testbench and mutants through the sign-off command
bench:
	signoff run signoff/parma_tqm.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/parma_tqm.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants

# continuous integration: bench and mutants beside the slice flow through
# global placement, its floorplan check and the early checks of both levels
ci:
	$(MAKE) -j2 mutants early-ci THREADS=7

include flow/checks.mk
