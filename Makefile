# Cornwallite-RRU

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include formal/formal.mk
include flow/eco.mk

SIGNOFF_CONFIG := signoff/rru.toml
CHECK_DIR := build/rru/checks

.PHONY: test test-timed model-test cases cases-check bench-check early place-check signoff signoff-base signoff-own lock

# reference model and cases
model-test:
	@echo "model-test: reference model self-checks"
	python3 -m unittest -q model/test_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	@echo "cases-check: committed cases against a fresh generation"
	python3 model/gen_cases.py --check

# sign-off checks of the sources
lock:
	signoff lock

bench-check:
	@echo "bench-check: lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/bench

# sign-off constraints check on the placed layout
early: layout
	@echo "early: constraints and taps of the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/rru_placed.def --out build/signoff/early

place-check: layout-check

# everything that CI runs
TEST_STEPS := tools-check model-test cases-check bench-check eco-bench-check mutant-proof reset-x layout equiv \
  scan-shift early place-check

test: $(TEST_STEPS)
	@echo "test: all steps passed"

# The steps one at a time, each with its time
test-timed:
	@for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || exit 1; \
	  echo "test-timed: $$step took $$(( $$(date +%s) - start )) s"; \
	done
	@echo "test-timed: all steps passed"

# whole sign-off from a clean checkout: the 1.0 layout to GDS, the command, the project's own checks,
# then the same for the ECO of release 1.1 (SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv)
SIGNOFF_ARGS ?=

SIGNOFF_JOBS ?= 4

# Both layouts are signed off side by side, each run with SIGNOFF_JOBS jobs, and then checked by the
# project's own scripts.
signoff: layout-final eco-layout
	@echo "signoff: 1.0 and ECO runs side by side, $(SIGNOFF_JOBS) jobs each, logs in build/signoff/*.log"
	@mkdir -p build/signoff
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/rru $(SIGNOFF_ARGS) \
	  > build/signoff/rru.log 2>&1 & base=$$!; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/rru_eco $(SIGNOFF_ARGS) \
	  > build/signoff/rru_eco.log 2>&1; eco=$$?; \
	  wait $$base; base=$$?; \
	  cat build/signoff/rru.log build/signoff/rru_eco.log; \
	  test $$base -eq 0 -a $$eco -eq 0
	$(MAKE) signoff-own
	$(MAKE) eco-own

# One layout at a time
signoff-base: layout-final
	@echo "signoff: the whole sign-off run on $(FLOW_DIR)/final"
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/rru $(SIGNOFF_ARGS)
	$(MAKE) signoff-own

signoff-own: reset-x layout-check layout-check-final layout-report
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/final/rru.v
	@echo "signoff-own: the project's own checks passed"
