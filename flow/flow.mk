# Layout flow of rru

PNR_MK ?= tools/pnr.mk
include $(PNR_MK)

# Inputs
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR ?= build/rru
export NETLIST ?= build/rru/synth/rru.v
export SDC_FILE ?= constraints/rru_flow.sdc
# the files that the flow's SDC reads
SDC_DEPS ?= $(SDC_FILE) constraints/rru_func_1200.sdc constraints/rru_func_body.sdc
export MACRO_MASTERS ?= fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export NUM_CORES ?= 8

# Floorplan
export CORE_UTILIZATION ?= 0.5
export FLOORPLAN_BOX ?= 291.6 181.44
export MACRO_HALO ?= 2.16
# Shares of the notch's west and lower edges that the reference stream takes
export REF_WEST_SHARE ?= 0.6
export REF_SOUTH_SHARE ?= 0.55
export ROW_MIN_WIDTH ?= 2

# Cells
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
export TAP_DISTANCE ?= 25
export SLVT_SHARE_MAX ?= 0.35

# Spare groups: Manhattan reach of a group over the free area (um), the rows above the core's
# lower edge at which the answer cluster starts (um), the cluster pitch (um), and the objects that
# place the answer, decision and ring-clock clusters
export SPARE_FLAVOUR ?= L
export SPARE_REACH ?= 24
export SPARE_ANSWER_DEPTH ?= 8
export SPARE_CLUSTER_PITCH ?= 16
export SPARE_RING_PINS ?= ring_*_data*
export SPARE_DECISION_MACROS ?= u_decision.*
export SPARE_RING_GROUPS ?= 3

# Placement
export PLACE_DENSITY ?= 0.62
export PLACE_SEED ?= 1
export PLACEMENT_GUIDE ?= 1
export GUIDE_CELLS ?= *u_regfile.* *u_lane.*

# Scan
export SCAN_CHAINS ?= 16
export SCAN_CLOCK ?= core_clk
export SCAN_RING_CLOCK ?= ring_clk

# Clock tree
export CTS_BUFFERS ?= BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW ?= 40

# tree levels above the nearest leaf's own feed at which each SRAM is clocked
export SRAM_CLOCK_LEVELS ?= 2

# The gates of the input-port registers are clocked from the tree net, at most PORT_GATE_MAX_LEVELS
# above their own and directly or through a PORT_GATE_BUFFER, that brings their registers nearest
# PORT_GATE_LEAD ps ahead of the mean arrival at the slow corner.
export PORT_GATE_LEAD ?= 5
export PORT_GATE_MAX_LEVELS ?= 2
export PORT_GATE_BUFFER ?= BUFx12f_ASAP7_75t_L

# the gates of the input-port registers
export PORT_GATES ?= u_win_in.u_head_gate.u_icg u_win_in.u_spare_gate.u_icg u_pix_in.u_head_gate.u_icg \
  u_pix_in.u_spare_gate.u_icg u_intake.u_slot0_gate.u_icg u_intake.u_slot1_gate.u_icg

# Hold: repair after the tree as well as on the global routes (1) or on the routes alone (0).
# The data and scan inputs are padded on their own nets first, up to PORT_HOLD_ROUNDS buffers, as long as
# their setup slack at SS stays above PORT_HOLD_GUARD (ps).
export HOLD_MARGIN ?= 10
export CTS_HOLD_REPAIR ?= 0
export PORT_HOLD_PORTS ?= si_data* ref_tdata* ref_tuser* ref_tlast pix_tdata* pix_tuser* pix_tlast scan_in*
export PORT_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
export PORT_HOLD_GUARD ?= 60
export PORT_HOLD_ROUNDS ?= 6

# After detailed routing, pad the endpoints still under this hold margin at FF (ps) in front of
# their pins, one buffer for each step of the margin missed, where setup keeps the guard (ps).
# Each sign-off mode named in HOLD_MODES is timed in a run of its own. The margin leaves room for
# sign-off's extraction, which read the scan inputs' hold 2.4 ps below the flow's in release 1.3.
export ROUTED_HOLD_MARGIN ?= 9
export ROUTED_HOLD_STEP ?= 8
export ROUTED_HOLD_GUARD ?= 20

# Routing
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7
export LAYER_ADJUSTMENTS ?= M2 0.15 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25
export ANTENNA_CELL ?=
export ROUTE_SEED ?= 1
export FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Final
export FINAL_INPUT ?= fill
export KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
IMAGE_TOOL ?= openroad
ECO_FILE ?=

PLACE_STAGES := floorplan macros pins power taps scan spares global stitch place
ROUTE_STAGES := cts grt antenna drt hold fill final
LAYOUT_STAGES := $(PLACE_STAGES) $(ROUTE_STAGES)
stage_name = $(or $(if $(filter place,$(1)),rru_placed),$(if $(filter final,$(1)),rru),rru_$(1))
stage_db = $(FLOW_DIR)/$(1)/$(call stage_name,$(1)).odb

# Time and peak memory of each stage, in its folder
TIMED = /usr/bin/time -f "elapsed_s %e peak_kb %M" -o

.PHONY: layout layout-global layout-cts layout-route layout-final layout-eco layout-from layout-summary layout-check layout-check-final layout-congestion layout-clean

layout: $(call stage_db,place)

layout-global: $(call stage_db,global)

layout-cts: $(call stage_db,cts)

layout-route: $(call stage_db,drt)

layout-final: $(FLOW_DIR)/final/rru.gds $(FLOW_DIR)/final/rru.png

# Run again from STAGE on, keeping the stages before it. A stage after
# place runs the flow to the end, an earlier one through detailed placement.
layout-from:
	@test -n "$(filter $(STAGE),$(LAYOUT_STAGES))" || { echo "STAGE must be one of: $(LAYOUT_STAGES)"; exit 1; }
	@from=; for stage in $(LAYOUT_STAGES); do \
	  test "$$stage" = "$(STAGE)" && from=1; \
	  test -n "$$from" && rm -f $(FLOW_DIR)/$$stage/rru*.odb; \
	done; true
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(if $(filter $(STAGE),$(ROUTE_STAGES)),layout-final,layout)

# Time, memory, slack, congestion, violations and size of each stage run so far
layout-summary:
	@python3 flow/summary.py --flow-dir $(FLOW_DIR)

layout-check: $(call stage_db,place)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/rru_placed.def --platform $(PLATFORM_DIR)

# The same on the routed layout, whose core chains were stitched again by clock leaf
layout-check-final: $(call stage_db,final)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final/rru.def --platform $(PLATFORM_DIR)

# Map of the global router's congested gcell edges, with the reference pins
layout-congestion: $(call stage_db,grt)
	python3 scripts/congestion_map.py --def $(FLOW_DIR)/grt/rru_grt.def \
	  --lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --congestion $(FLOW_DIR)/grt/congestion_repaired.rpt --adjustments "$(LAYER_ADJUSTMENTS)" \
	  --png $(FLOW_DIR)/grt/congestion.png

layout-clean:
	rm -rf $(foreach stage,$(LAYOUT_STAGES) eco,$(FLOW_DIR)/$(stage))

$(call stage_db,floorplan): flow/floorplan.tcl flow/floorplan.py flow/setup.tcl $(NETLIST) $(SDC_DEPS)
	mkdir -p $(FLOW_DIR)/floorplan
	$(TIMED) $(FLOW_DIR)/floorplan/time.txt $(call PNR_RUN,flow/floorplan.tcl,$(FLOW_DIR)/floorplan/rru_floorplan.log)

# Each later stage reads the database of the one before
define layout_stage
$(call stage_db,$(1)): $(call stage_db,$(2)) flow/$(1).tcl flow/setup.tcl $(SDC_DEPS) $(3)
	mkdir -p $(FLOW_DIR)/$(1)
	$(TIMED) $(FLOW_DIR)/$(1)/time.txt $$(call PNR_RUN,flow/$(1).tcl,$(FLOW_DIR)/$(1)/$(call stage_name,$(1)).log)
endef

$(eval $(call layout_stage,macros,floorplan))
$(eval $(call layout_stage,pins,macros,flow/pins.py))
$(eval $(call layout_stage,power,pins))
$(eval $(call layout_stage,taps,power))
$(eval $(call layout_stage,scan,taps))
$(eval $(call layout_stage,spares,scan,flow/spares.py))
$(eval $(call layout_stage,global,spares))
$(eval $(call layout_stage,stitch,global,flow/scan.py))
$(eval $(call layout_stage,place,stitch))
$(eval $(call layout_stage,cts,place,flow/scan.py))
$(eval $(call layout_stage,grt,cts))
$(eval $(call layout_stage,antenna,grt))
$(eval $(call layout_stage,drt,antenna))
# Hold paths of each sign-off mode on the extracted routes, for the routed hold stage
HOLD_MODES ?= rru_func rru_func_1200 rru_shift rru_shift_1200
export HOLD_LISTS = $(foreach mode,$(HOLD_MODES),$(FLOW_DIR)/hold/paths_$(mode).txt)
$(FLOW_DIR)/hold/paths_%.txt: $(call stage_db,drt) flow/hold_paths.tcl flow/setup.tcl constraints/%.sdc \
  constraints/rru_func_body.sdc constraints/rru_shift_body.sdc
	mkdir -p $(@D)
	SDC_FILE=constraints/$*.sdc HOLD_PATHS=$@ $(call PNR_RUN,flow/hold_paths.tcl,$(FLOW_DIR)/hold/paths_$*.log)

$(eval $(call layout_stage,hold,drt,$(HOLD_LISTS)))
$(eval $(call layout_stage,fill,hold))
$(eval $(call layout_stage,final,$(FINAL_INPUT)))

# Stream the final layout with the kit's cells. The SRAMs have no layout in
# the kit, so their cells stay empty, as in the stock flow.
$(FLOW_DIR)/final/rru.gds: $(call stage_db,final) flow/gds.py
	$(TIMED) $(FLOW_DIR)/final/gds_time.txt $(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final/rru.def \
	  --tech $(KLAYOUT_TECH) --lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty 'fakeram.*' --out $@ \
	  > $(FLOW_DIR)/final/rru_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/final/rru_gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/final/rru_gds.log

$(FLOW_DIR)/final/rru.png: $(call stage_db,final) flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/final/rru.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_TOOL) -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/final/rru_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final/rru_image.log; exit 1; }

# Apply the fixes listed in ECO_FILE to the final layout, route them and
# write the final files again from the result
layout-eco: $(call stage_db,final)
	@test -f "$(ECO_FILE)" || { echo "ECO_FILE must name a list of fixes"; exit 1; }
	mkdir -p $(FLOW_DIR)/eco
	$(TIMED) $(FLOW_DIR)/eco/time.txt $(call PNR_RUN,flow/eco.tcl,$(FLOW_DIR)/eco/rru_eco.log)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -W $(call stage_db,eco) layout-final FINAL_INPUT=eco
