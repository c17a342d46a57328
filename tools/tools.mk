# Synthesis, simulation and equivalence recipes

# installed tools
TOOLS_NEEDED := signoff verilator yosys openroad sby yices-smt2 z3 gatesyn laypnr poppy eqcheck

tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: $(words $(TOOLS_NEEDED)) tools found"

LANES ?= 3
TOOL_THREADS ?= 4

# The design file names the RTL and bench; the ECO's patched copy has its own.
DESIGN ?= design.json
design_list = $(shell python3 -c "import json; d = json.load(open('$(DESIGN)')); print(' '.join($(1)))")
RTL_FILES := $(call design_list,d['files'])
MACROS := $(call design_list,d['macros'])
BENCH_TOP := $(call design_list,[d['bench']['top']])
BENCH_FILES := $(call design_list,d['bench']['files'])
MACRO_MODELS := $(foreach macro,$(MACROS),rtl/models/$(macro).sv)

# slow corner, every Vt, macros last
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)

# synthesis
SYNTH_DIR ?= build/rru/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rru.v
SYNTH_SDC := constraints/rru_func_1200.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

# Stamp the inputs by content, so that a checkout or a touch alone does not rebuild.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { echo "LANES=$(LANES)"; sha256sum $(SYNTH_INPUTS); } > $$tmp; \
	  if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: rru with LANES=$(LANES)"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	@gatesyn tools/synth.tcl files $(SYNTH_DIR)/files.txt libs "$(SLOW_LIBS) $(MACRO_LIBS)" \
	  lefs "$(SYNTH_LEFS)" sdc $(SYNTH_SDC) lanes $(LANES) out $@ reports $(SYNTH_DIR)/reports \
	  stages $(SYNTH_DIR)/stages threads $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Count cells by unit in a build that keeps every module.
synth-counts:
	@echo "synth-counts: rru with LANES=$(LANES), every module kept"
	@mkdir -p $(SYNTH_DIR)/counts
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/counts/files.txt
	@gatesyn tools/synth.tcl files $(SYNTH_DIR)/counts/files.txt libs "$(SLOW_LIBS) $(MACRO_LIBS)" \
	  lefs "$(SYNTH_LEFS)" sdc $(SYNTH_SDC) lanes $(LANES) out $(SYNTH_DIR)/counts/rru_kept.v \
	  reports $(SYNTH_DIR)/counts stages $(SYNTH_DIR)/counts/stages threads $(TOOL_THREADS) \
	  hierarchy keep > $(SYNTH_DIR)/counts/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/counts/synth.log; exit 1; }
	@python3 tools/unit_counts.py $(SYNTH_DIR)/counts/cells.txt rru | tee $(SYNTH_DIR)/counts/units.txt

# simulation
SIM_DIR := build/rru/sim
SIM_CELLS := $(SIM_DIR)/cells.v
PLUSARGS ?= +test=workload
PERIOD_NS ?= 0.941
KIT_MODELS := $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# The kit models the RVT cells only. Give the LVT and SLVT names a run-time copy, with the shared primitives once.
$(SIM_CELLS): $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_MODELS)" || { echo "sim: no cell models under $(ASAP7)/verilog/stdcell (is FLOW_HOME set?)"; exit 1; }
	@echo "sim: cell models for every Vt in $@"
	@cat $(KIT_MODELS) > $@
	@for vt in L SL; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(KIT_MODELS) \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@; \
	done

sim: $(SIM_CELLS)
	@echo "sim: $(BENCH_TOP) on the RTL, $(PLUSARGS)"
	poppy sim --timescale 1ns/1ps $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) -v $(SIM_CELLS) \
	  --top $(BENCH_TOP) $(PLUSARGS) +period_ns=$(PERIOD_NS)

sim-synth: $(SIM_CELLS) $(SYNTH_NETLIST)
	@echo "sim: $(BENCH_TOP) on $(SYNTH_NETLIST), $(PLUSARGS)"
	poppy sim --timescale 1ns/1ps -nospecify rtl/rru_pkg.sv $(SYNTH_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) \
	  -v $(SIM_CELLS) --top $(BENCH_TOP) $(PLUSARGS) +period_ns=$(PERIOD_NS)

# reset from an unknown state, in four states
RESET_BENCH := tests/reset_x_tb.sv

reset-x: $(SIM_CELLS)
	@echo "reset-x: both resets at their minimum lengths from an unknown state"
	poppy sim --timescale 1ns/1ps $(RTL_FILES) $(MACRO_MODELS) $(RESET_BENCH) -v $(SIM_CELLS) --top reset_x_tb

# scan shift through the chains of the stitched layout netlist
SCAN_NETLIST ?= build/rru/place/rru_placed.v
SCAN_DIR := $(SIM_DIR)/scan
SCAN_BENCH := tests/scan_shift_tb.sv

# Drop the cells without pins (taps, fill) from a copy of the netlist, since they have no simulation model.
scan-shift: $(SIM_CELLS) $(SCAN_NETLIST)
	@echo "scan-shift: every chain of $(SCAN_NETLIST) with scan_en and test_mode high"
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --args $(SCAN_DIR)/chains.args
	@grep -vE '^ *\w+ +\S+ +\(\);$$' $(SCAN_NETLIST) > $(SCAN_DIR)/rru_scan.v
	poppy sim --timescale 1ns/1ps -nospecify $(SCAN_DIR)/rru_scan.v $(MACRO_MODELS) $(SCAN_BENCH) \
	  -v $(SIM_CELLS) --top scan_shift_tb -f $(SCAN_DIR)/chains.args

# equivalence of the layout netlist with the RTL
EQ_NETLIST ?= build/rru/place/rru_placed.v
EQ_DIR ?= build/rru/equiv

# Stop the proof after EQ_WALL seconds. The placed netlist proves in about 30 s, while one laid out
# from older RTL searched for 8 minutes and ended with no answer.
EQ_WALL ?= 300

# Refuse a netlist older than the synthesis, since the reference is always the current RTL.
equiv: $(SYNTH_NETLIST)
	@echo "equiv: $(EQ_NETLIST) against the RTL, scan held off"
	@test -f $(EQ_NETLIST) || { echo "equiv: no netlist at $(EQ_NETLIST)"; exit 1; }
	@test ! $(SYNTH_NETLIST) -nt $(EQ_NETLIST) \
	  || { echo "equiv: $(EQ_NETLIST) is older than $(SYNTH_NETLIST), lay it out again first"; exit 1; }
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/ref
	@echo "equiv: reference of the RTL"
	@gatesyn ref --top rru -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/rru_ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref/ref.log; exit 1; }
	@python3 tools/eqcheck_job.py --netlist $(EQ_NETLIST) --reference $(EQ_DIR)/ref/rru_ref.v \
	  --findings $(EQ_DIR)/ref/findings.txt \
	  --stages $(SYNTH_DIR)/stages --out $(EQ_DIR) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --hold scan_en=0 --hold test_mode=0 --threads $(TOOL_THREADS) --wall $(EQ_WALL)
	@echo "equiv: proving, log in $(EQ_DIR)/run.log"
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0 || { echo "equiv: exit $$status, not proved"; exit 1; }

.PHONY: tools-check synth synth-counts sim sim-synth reset-x scan-shift equiv FORCE

# Load rates in the workload of the groups that keep a hold select
load-rates: $(SIM_CELLS)
	@echo "load-rates: the workload run with a counter of each kept group's loads"
	poppy sim --timescale 1ns/1ps $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) tests/load_rates.sv -v $(SIM_CELLS) \
	  --top $(BENCH_TOP) --top load_rates +test=workload +period_ns=$(PERIOD_NS)

.PHONY: load-rates

# Cones of a metal-only ECO onto the spare types, by synthesis against their Liberty alone
SPARE_REMAP_SCRIPT := tools/spare_map.tcl
SPARE_REMAP = gatesyn $(SPARE_REMAP_SCRIPT)
