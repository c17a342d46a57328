# Layout flow of rru

PNR_MK ?= tools/pnr.mk
include $(PNR_MK)

# Inputs
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR ?= build/rru
export NETLIST ?= build/rru/synth/rru.v
export SDC_FILE ?= constraints/rru_flow.sdc
export MACRO_MASTERS ?= fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export NUM_CORES ?= 8

# Floorplan
export CORE_UTILIZATION ?= 0.5
export FLOORPLAN_BOX ?=
export MACRO_HALO ?= 2.16
export ROW_MIN_WIDTH ?= 2

# Cells
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
export TAP_DISTANCE ?= 25
export SLVT_SHARE_MAX ?= 0.35

# Placement
export PLACE_DENSITY ?= 0.62
export PLACE_SEED ?= 1
export PLACEMENT_GUIDE ?= 1
export GUIDE_CELLS ?= *u_regfile.* *u_lane.*

# Scan
export SCAN_CHAINS ?= 16
export SCAN_CHAIN_MAX ?= 900
export SCAN_CLOCK ?= core_clk
export SCAN_RING_CLOCK ?= ring_clk

LAYOUT_STAGES := floorplan macros pins power taps scan global stitch place
stage_name = rru_$(if $(filter place,$(1)),placed,$(1))
stage_db = $(FLOW_DIR)/$(1)/$(call stage_name,$(1)).odb

.PHONY: layout layout-global layout-from layout-check layout-clean

layout: $(call stage_db,place)

layout-global: $(call stage_db,global)

# Run again from STAGE on, keeping the stages before it
layout-from:
	@test -n "$(filter $(STAGE),$(LAYOUT_STAGES))" || { echo "STAGE must be one of: $(LAYOUT_STAGES)"; exit 1; }
	@from=; for stage in $(LAYOUT_STAGES); do \
	  test "$$stage" = "$(STAGE)" && from=1; \
	  test -n "$$from" && rm -f $(FLOW_DIR)/$$stage/rru_*.odb; \
	done; true
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout

layout-check: $(call stage_db,place)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/rru_placed.def --platform $(PLATFORM_DIR)

layout-clean:
	rm -rf $(foreach stage,$(LAYOUT_STAGES),$(FLOW_DIR)/$(stage))

$(call stage_db,floorplan): flow/floorplan.tcl flow/floorplan.py flow/setup.tcl $(NETLIST) $(SDC_FILE)
	mkdir -p $(FLOW_DIR)/floorplan
	$(call PNR_RUN,flow/floorplan.tcl,$(FLOW_DIR)/floorplan/rru_floorplan.log)

# Each later stage reads the database of the one before
define layout_stage
$(call stage_db,$(1)): $(call stage_db,$(2)) flow/$(1).tcl flow/setup.tcl $(SDC_FILE) $(3)
	mkdir -p $(FLOW_DIR)/$(1)
	$$(call PNR_RUN,flow/$(1).tcl,$(FLOW_DIR)/$(1)/$(call stage_name,$(1)).log)
endef

$(eval $(call layout_stage,macros,floorplan))
$(eval $(call layout_stage,pins,macros,flow/pins.py))
$(eval $(call layout_stage,power,pins))
$(eval $(call layout_stage,taps,power))
$(eval $(call layout_stage,scan,taps))
$(eval $(call layout_stage,global,scan))
$(eval $(call layout_stage,stitch,global,flow/scan.py))
$(eval $(call layout_stage,place,stitch))
