# Cornwallite-RRU

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include formal/formal.mk
include flow/eco.mk
include flow/eco_metal.mk

SIGNOFF_CONFIG := signoff/rru.toml
CHECK_DIR := build/rru/checks

.PHONY: test test-timed model-test cases cases-check bench-check early place-check signoff signoff-own lock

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out build/signoff/bench

# sign-off constraints check on the placed layout
early: layout
	@echo "early: constraints and taps of the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/rru_placed.def --out build/signoff/early

place-check: layout-check

# everything that CI runs
TEST_STEPS := tools-check model-test cases-check bench-check mutant-proof classifier-proof reset-x ring-reset-bad \
  layout equiv scan-shift early place-check hold-selects

test: $(TEST_STEPS)
	@echo "test: all steps passed"

# The steps side by side, each with its time. The layout and the bench
# checks run at pinned thread counts (NUM_CORES, BENCH_JOBS), and the steps
# that read the placed layout wait for it.
BENCH_JOBS ?= 6
TEST_JOBS ?= 6

test-timed:
	@mkdir -p build/test
	@rm -f build/test/times.txt
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target $(addprefix timed-,$(TEST_STEPS)) \
	    BENCH_JOBS=$(BENCH_JOBS) || exit 1; \
	  echo "test-timed: all steps passed in $$(( $$(date +%s) - start )) s"; \
	  sort -n -k2 build/test/times.txt

timed-%:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory $* || { echo "test-timed: $* failed"; exit 1; }; \
	  end=$$(date +%s); \
	  echo "test-timed: $* took $$(( end - start )) s"; \
	  echo "$* $$(( start - $(TEST_START) )) $$(( end - $(TEST_START) ))" >> build/test/times.txt

TEST_START := $(shell date +%s)

# the steps that read the placed layout or the cell models wait for them
timed-equiv timed-scan-shift timed-early timed-place-check timed-hold-selects: timed-layout
timed-layout timed-scan-shift: timed-reset-x
timed-reset-x timed-ring-reset-bad timed-bench-check timed-mutant-proof timed-classifier-proof timed-model-test \
  timed-cases-check: timed-tools-check

# whole sign-off from a clean checkout: the layout to GDS, the command, then the project's own checks
# (SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv)
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

# The two grades sign off one after the other on the one layout, since two runs side by side at 4 jobs
# each reached 46 GB on a 47 GB machine. Both run even when the first fails.
SIGNOFF_GRADES ?= rru rru_1200
SIGNOFF_TIMES := build/signoff/times.txt

signoff: layout-final
	@echo "signoff: the whole sign-off run of $(SIGNOFF_GRADES) on $(FLOW_DIR)/final, $(SIGNOFF_JOBS) jobs, in turn"
	@mkdir -p build/signoff && rm -f $(SIGNOFF_TIMES)
	@status=0; for grade in $(SIGNOFF_GRADES); do \
	  python3 scripts/peak_memory.py --out $(SIGNOFF_TIMES) --label $$grade -- \
	    signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$grade $(SIGNOFF_ARGS) || status=1; \
	done; cat $(SIGNOFF_TIMES); exit $$status
	$(MAKE) signoff-own

signoff-own: reset-x layout-check layout-check-final layout-report layout-report-1200 hold-selects routed-cells \
  routed-hold-buffers spare-check spare-check-bad base-check base-check-bad
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/final/rru.v
	@echo "signoff-own: the project's own checks passed"
