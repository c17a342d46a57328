# Own layout checks

REPORT_FLOW ?= build/rru
REPORT_DIR ?= $(REPORT_FLOW)/report
REPORT_THREADS ?= 4

# SLVT share, core_clk insertion and skew, and regfile slack at SS and FF of the routed layout
layout-report:
	@echo "layout-report: routed layout of $(REPORT_FLOW) with its extracted parasitics"
	python3 scripts/layout_check.py --def $(REPORT_FLOW)/final/rru.def --spef $(REPORT_FLOW)/final/rru.spef \
	  --out $(REPORT_DIR)/final --threads $(REPORT_THREADS)

# The same on the placed layout, with wires estimated and the clock tree still ideal
layout-report-placed:
	@echo "layout-report-placed: placed layout, wires estimated"
	python3 scripts/layout_check.py --def build/rru/place/rru_placed.def --out $(REPORT_DIR)/place \
	  --threads $(REPORT_THREADS)

.PHONY: layout-report layout-report-placed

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

.PHONY: hold-selects routed-cells

