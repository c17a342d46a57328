# Own layout checks

REPORT_FLOW ?= build/rru
REPORT_DIR ?= $(REPORT_FLOW)/report
REPORT_THREADS ?= 4

# SLVT share, core_clk insertion and skew, and regfile slack at SS and FF of the routed layout, at
# each grade's period
layout-report:
	@echo "layout-report: routed layout of $(REPORT_FLOW) with its extracted parasitics, 1.0625 GHz grade"
	python3 scripts/layout_check.py --def $(REPORT_FLOW)/final/rru.def --spef $(REPORT_FLOW)/final/rru.spef \
	  --sdc constraints/rru_func.sdc --out $(REPORT_DIR)/final --threads $(REPORT_THREADS)

layout-report-1200:
	@echo "layout-report-1200: routed layout of $(REPORT_FLOW) with its extracted parasitics, 1.2 GHz grade"
	python3 scripts/layout_check.py --def $(REPORT_FLOW)/final/rru.def --spef $(REPORT_FLOW)/final/rru.spef \
	  --sdc constraints/rru_func_1200.sdc --out $(REPORT_DIR)/final_1200 --threads $(REPORT_THREADS)

# The same on the placed layout, with wires estimated and the clock tree still ideal
layout-report-placed:
	@echo "layout-report-placed: placed layout, wires estimated"
	python3 scripts/layout_check.py --def build/rru/place/rru_placed.def --out $(REPORT_DIR)/place \
	  --threads $(REPORT_THREADS)

.PHONY: layout-report layout-report-1200 layout-report-placed

# Release 1.2 goals the command does not measure: flops left with a hold
# select at synthesis, and routed cells with fill and taps aside
MAX_HOLD_SELECTS ?= 1500
MAX_ROUTED_CELLS ?= 82000

hold-selects: $(SYNTH_NETLIST)
	@echo "hold-selects: flops with a hold select in $(SYNTH_NETLIST), at most $(MAX_HOLD_SELECTS)"
	python3 scripts/hold_selects.py $(SYNTH_NETLIST) --max-selects $(MAX_HOLD_SELECTS) --list $(SYNTH_DIR)/hold_selects.txt

routed-cells:
	@echo "routed-cells: cells of $(FLOW_DIR)/final/rru.v, at most $(MAX_ROUTED_CELLS)"
	python3 scripts/hold_selects.py $(FLOW_DIR)/final/rru.v --max-cells $(MAX_ROUTED_CELLS)

# Hold buffers on the routed layout by class, at most release 1.1's 2,428 once the register copies
# that lost their select in release 1.2 are set aside
MAX_HOLD_BUFFERS ?= 2428

routed-hold-buffers:
	@echo "routed-hold-buffers: hold buffers of $(FLOW_DIR)/final/rru.def, at most $(MAX_HOLD_BUFFERS) apart from register copies"
	python3 scripts/hold_buffers.py --def $(FLOW_DIR)/final/rru.def --by-register 20 --max $(MAX_HOLD_BUFFERS)

.PHONY: hold-selects routed-cells routed-hold-buffers


# Windows of the L that the sign-off's sampled DRC has drawn. DRC_DRAWS are
# output folders of signoff runs with the drc check, all made on the layout
# of DRC_DEF.
DRC_DRAWS ?= $(wildcard build/signoff/rru build/signoff/drc_[0-9]*)
DRC_DEF ?= $(FLOW_DIR)/final/rru.def
DRC_COVER_DIR ?= build/signoff/drc_cover
DRC_COVER_JOBS ?= 2
DRC_COVER_ARGS = --def $(DRC_DEF) --lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

drc-cover:
	@echo "drc-cover: $(words $(DRC_DRAWS)) draws on $(DRC_DEF)"
	@mkdir -p $(DRC_COVER_DIR)
	python3 scripts/drc_cover.py $(DRC_DRAWS) $(DRC_COVER_ARGS) --jobs $(DRC_COVER_JOBS) \
	  --cache $(DRC_COVER_DIR)/cache --json $(DRC_COVER_DIR)/cover.json

# Run the script on bad input $(2), which must fail with message $(3)
define drc_cover_fails
	@python3 scripts/drc_cover.py $(2) $(DRC_COVER_ARGS) > $(DRC_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	  tail -3 $(DRC_BAD_DIR)/$(1).log; \
	  test $$status -ne 0 && grep -q "FAIL .*$(3)" $(DRC_BAD_DIR)/$(1).log \
	  || { echo "drc-cover-bad: the $(1) case was not caught"; exit 1; }
endef

# Damaged copies of the first draw, with its windows linked: ten window
# files removed, window 0 cut short, the report without its window count or
# with another layout's DEF. No draw at all must fail too.
DRC_BAD_DIR = $(DRC_COVER_DIR)/bad
DRC_BAD_FROM = $(abspath $(firstword $(DRC_DRAWS)))

drc-cover-bad:
	@test -n "$(DRC_DRAWS)" || { echo "drc-cover-bad: no draw in DRC_DRAWS to copy"; exit 1; }
	@echo "drc-cover-bad: damaged copies of $(firstword $(DRC_DRAWS)) must fail"
	@rm -rf $(DRC_BAD_DIR)
	@for case in removed truncated note layout; do \
	  mkdir -p $(DRC_BAD_DIR)/$$case/drc; \
	  cp $(DRC_BAD_FROM)/report.json $(DRC_BAD_DIR)/$$case/ || exit 1; \
	  ln -s $(DRC_BAD_FROM)/drc/window* $(DRC_BAD_DIR)/$$case/drc/ || exit 1; \
	done
	@rm $(DRC_BAD_DIR)/removed/drc/window1[0-9].gds
	@rm $(DRC_BAD_DIR)/truncated/drc/window0.gds
	@head -c 4096 $(DRC_BAD_FROM)/drc/window0.gds > $(DRC_BAD_DIR)/truncated/drc/window0.gds
	@sed -i 's/the deck ran on/the deck took/' $(DRC_BAD_DIR)/note/report.json
	@sed -i -E 's/("[^"]*\.def": ")[0-9a-f]+/\10123/' $(DRC_BAD_DIR)/layout/report.json
	@grep -q "the deck took" $(DRC_BAD_DIR)/note/report.json && grep -q '\.def": "0123"' $(DRC_BAD_DIR)/layout/report.json \
	  || { echo "drc-cover-bad: the report could not be damaged"; exit 1; }
	$(call drc_cover_fails,none,,no draw folder given)
	$(call drc_cover_fails,removed,$(DRC_BAD_DIR)/removed,window files where its report counts)
	$(call drc_cover_fails,truncated,$(DRC_BAD_DIR)/truncated,cannot read .*window0.gds)
	$(call drc_cover_fails,note,$(DRC_BAD_DIR)/note,gives no count of the windows)
	$(call drc_cover_fails,layout,$(DRC_BAD_DIR)/layout,drawn on another layout)
	@echo "drc-cover-bad: every damaged copy failed as it must"

# Further DRC draws of the current layout, one after another, each in its own
# folder (make drc-seeds DRC_SEEDS="11 12 13" DRC_JOBS=3). A failed seed does
# not stop the later ones, since each takes about 25 minutes.
DRC_SEEDS ?=
DRC_JOBS ?= 3

drc-seeds:
	@test -n "$(DRC_SEEDS)" || { echo "drc-seeds: give the seeds in DRC_SEEDS"; exit 1; }
	@failed=""; \
	  for seed in $(DRC_SEEDS); do \
	    echo "drc-seeds: seed $$seed on $(FLOW_DIR)/final, $(DRC_JOBS) jobs, into build/signoff/drc_$$seed"; \
	    signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_DIR) --only drc --seed $$seed -j $(DRC_JOBS) \
	      --out build/signoff/drc_$$seed || failed="$$failed $$seed"; \
	  done; \
	  test -z "$$failed" || { echo "drc-seeds: FAIL seeds$$failed"; exit 1; }
	@echo "drc-seeds: seeds $(DRC_SEEDS) passed"

.PHONY: drc-cover drc-cover-bad drc-seeds


# Spare groups of the routed layout: each group whole and in place, its
# inputs tied, its outputs unloaded, its flops on ungated clock leaves and on
# the scan chains, and every logic cell within SPARE_CHECK_REACH um of a group
SPARE_DEF ?= $(FLOW_DIR)/final/rru.def
SPARE_GROUPS ?= $(FLOW_DIR)/spares/groups.txt
SPARE_CHECK_REACH ?= 25
SPARE_CHECK_ARGS = --groups $(SPARE_GROUPS) --reach $(SPARE_CHECK_REACH) \
  --core-clock $(SCAN_CLOCK) --ring-clock $(SCAN_RING_CLOCK) \
  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

spare-check:
	@echo "spare-check: spare groups of $(SPARE_DEF) against $(SPARE_GROUPS)"
	python3 scripts/spare_check.py --def $(SPARE_DEF) $(SPARE_CHECK_ARGS)

# Write damaged copy $(1) of the DEF with damage options $(2), which the
# check must fail with message $(3). The copy is removed once checked.
define spare_check_fails
	@echo "spare-check-bad: $(1): $(2)"
	@python3 scripts/spare_damage.py --def $(SPARE_DEF) --out $(SPARE_BAD_DIR)/$(1).def $(2) \
	  > $(SPARE_BAD_DIR)/$(1).log 2>&1 || { tail -3 $(SPARE_BAD_DIR)/$(1).log; exit 1; }
	@python3 scripts/spare_check.py --def $(SPARE_BAD_DIR)/$(1).def $(SPARE_CHECK_ARGS) \
	  >> $(SPARE_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	  rm -f $(SPARE_BAD_DIR)/$(1).def; \
	  grep "spare-check: FAIL" $(SPARE_BAD_DIR)/$(1).log | head -4; \
	  if test $$status -ne 0 && grep -q "spare-check: FAIL $(3)" $(SPARE_BAD_DIR)/$(1).log; then \
	    touch $(SPARE_BAD_DIR)/$(1).caught; \
	  else echo "spare-check-bad: the $(1) copy was not caught"; fi
endef

# Damaged copies of the DEF: a whole group removed, with its flops spliced
# out of their chains, one input of a combinational spare left open or put
# on another net, and one spare flop taken off its chain
SPARE_BAD_DIR ?= build/spare_check
SPARE_BAD_GROUP ?= spare_core_10
SPARE_BAD_NET ?= scan_en
SPARE_BAD_CASES = group open-input moved-input chain

spare-check-bad:
	@echo "spare-check-bad: damaged copies of $(SPARE_DEF) must fail"
	@mkdir -p $(SPARE_BAD_DIR)
	@rm -f $(foreach case,$(SPARE_BAD_CASES),$(SPARE_BAD_DIR)/$(case).*)
	$(call spare_check_fails,group,--remove-group $(SPARE_BAD_GROUP),group $(SPARE_BAD_GROUP) is missing)
	$(call spare_check_fails,open-input,--open-input $(SPARE_BAD_GROUP)_nand0 A,$(SPARE_BAD_GROUP)_nand0 input A is not connected)
	$(call spare_check_fails,moved-input,--move-input $(SPARE_BAD_GROUP)_nor1 B $(SPARE_BAD_NET),$(SPARE_BAD_GROUP)_nor1 input B is on $(SPARE_BAD_NET))
	$(call spare_check_fails,chain,--unchain $(SPARE_BAD_GROUP)_flop0,spare flop $(SPARE_BAD_GROUP)_flop0 is in no chain)
	@missed=""; \
	  for case in $(SPARE_BAD_CASES); do test -f $(SPARE_BAD_DIR)/$$case.caught || missed="$$missed $$case"; done; \
	  test -z "$$missed" || { echo "spare-check-bad: FAIL the check passed or missed the damage in:$$missed"; exit 1; }
	@echo "spare-check-bad: every damaged copy failed as it must"

.PHONY: spare-check spare-check-bad


# Base layers of the released layout: every component's master, place and
# orientation, which a metal-only change must keep
BASE_DEF ?= $(FLOW_DIR)/final/rru.def
BASE_MANIFEST ?= signoff/rru_base.manifest.gz
BASE_BAD_DIR ?= build/base_manifest

base-manifest:
	@echo "base-manifest: components of $(FLOW_DIR)/final/rru.def into $(BASE_MANIFEST)"
	python3 scripts/base_manifest.py write --def $(FLOW_DIR)/final/rru.def --out $(BASE_MANIFEST)

base-check:
	@echo "base-check: $(BASE_DEF) against $(BASE_MANIFEST)"
	python3 scripts/base_manifest.py check --def $(BASE_DEF) --manifest $(BASE_MANIFEST)

# A copy of the DEF with its first logic cell moved right by one site
# (54 units), and a copy of the manifest with one body line edited
base-check-bad:
	@echo "base-check-bad: a moved cell and an edited manifest must fail"
	@mkdir -p $(BASE_BAD_DIR)
	@rm -f $(BASE_BAD_DIR)/moved.* $(BASE_BAD_DIR)/edited.*
	@awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	  inside && !moved && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|fakeram)/ { \
	    for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; moved = 1; print "base-check-bad: moved " $$2 > "/dev/stderr"; break } \
	    $$0 = "    " $$0 } \
	  {print} END {exit !moved}' $(BASE_DEF) > $(BASE_BAD_DIR)/moved.def \
	  || { echo "base-check-bad: no logic cell to move"; exit 1; }
	@python3 scripts/base_manifest.py check --def $(BASE_BAD_DIR)/moved.def --manifest $(BASE_MANIFEST) \
	  > $(BASE_BAD_DIR)/moved.log 2>&1; status=$$?; rm -f $(BASE_BAD_DIR)/moved.def; \
	  tail -2 $(BASE_BAD_DIR)/moved.log; \
	  test $$status -ne 0 && grep -q "FAIL .* 1 difference: 0 missing, 0 added, 1 moved, 0 master, 0 orientation" $(BASE_BAD_DIR)/moved.log \
	  || { echo "base-check-bad: the moved cell was not caught"; exit 1; }
	@gzip -dc $(BASE_MANIFEST) | awk '!/^#/ && !edited {$$3 += 54; edited = 1} {print}' | gzip -n > $(BASE_BAD_DIR)/edited.manifest.gz
	@python3 scripts/base_manifest.py check --def $(BASE_DEF) --manifest $(BASE_BAD_DIR)/edited.manifest.gz \
	  > $(BASE_BAD_DIR)/edited.log 2>&1; status=$$?; rm -f $(BASE_BAD_DIR)/edited.manifest.gz; \
	  tail -1 $(BASE_BAD_DIR)/edited.log; \
	  test $$status -ne 0 && grep -q "FAIL .* was edited" $(BASE_BAD_DIR)/edited.log \
	  || { echo "base-check-bad: the edited manifest was not caught"; exit 1; }
	@echo "base-check-bad: both damaged copies failed as they must"

.PHONY: base-manifest base-check base-check-bad


# The bench's ring_reset run on a copy of the RTL whose ring node takes the
# core reset through the ring reset, so that it answers core reset for the
# first access after a ring reset alone. Only the run's ring reset sweep
# sees this, and the run must fail there first.
RING_RESET_BAD_DIR ?= build/ring_reset_bad
RING_RESET_BAD_ERROR := ring reset sweep: the access in the first cycle after the reset returned status 3

ring-reset-bad:
	@echo "ring-reset-bad: a ring node that answers core reset after a ring reset must fail the ring_reset run"
	@rm -rf $(RING_RESET_BAD_DIR)
	@mkdir -p $(RING_RESET_BAD_DIR)
	@cp -r rtl $(RING_RESET_BAD_DIR)/
	@sed -i 's/\.d   (core_rst_n),/.d   (core_rst_n \& ring_rst_n),/' $(RING_RESET_BAD_DIR)/rtl/rru_ring_node.sv
	@! cmp -s rtl/rru_ring_node.sv $(RING_RESET_BAD_DIR)/rtl/rru_ring_node.sv \
	  || { echo "ring-reset-bad: the core reset synchronizer of the ring node was not found"; exit 1; }
	@$(MAKE) --no-print-directory sim RTL_FILES="$(addprefix $(RING_RESET_BAD_DIR)/,$(RTL_FILES))" \
	  PLUSARGS=+test=ring_reset SIM_DIR=$(RING_RESET_BAD_DIR)/sim > $(RING_RESET_BAD_DIR)/sim.log 2>&1; \
	  grep -E "^(first error|BENCH)" $(RING_RESET_BAD_DIR)/sim.log; \
	  grep -q "^BENCH FAIL" $(RING_RESET_BAD_DIR)/sim.log && ! grep -q "^BENCH PASS" $(RING_RESET_BAD_DIR)/sim.log \
	    && grep -q "^first error: $(RING_RESET_BAD_ERROR)" $(RING_RESET_BAD_DIR)/sim.log \
	  || { echo "ring-reset-bad: FAIL the run did not fail first in the ring reset sweep (log in $(RING_RESET_BAD_DIR)/sim.log)"; exit 1; }
	@echo "ring-reset-bad: the ring reset sweep caught the broken copy"

.PHONY: ring-reset-bad
