# Functional ECO on the released layout
#
# A change comes as patches to a copy of the RTL and bench, named by
# ECO_PATCHES, and is signed off by its own configuration, ECO_SIGNOFF_CONFIG.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES ?=
ECO_SIGNOFF_CONFIG ?= signoff/rru_eco.toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)

.PHONY: eco-src eco-synth

# Copy the frozen RTL and bench and apply the patches. A patch that does not
# apply exactly stops the build.
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv) scripts/eco_design.py
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no change given, name its patches with ECO_PATCHES"; exit 1; }
	@echo "eco-src: $(words $(ECO_PATCHES)) patches on a copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco-src: $$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@python3 scripts/eco_design.py $@ $(ECO_SRC)

eco-src: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

# The ECO stage, on a copy of the 1.0 final database in a folder of its own
ECO_FLOW := $(ECO_DIR)/rru
ECO_START := $(FLOW_DIR)/final/rru.odb
ECO_LIBS := $(SLOW_LIBS)
ECO_TWINS := $(foreach vt,R L SL,$(foreach drive,1 2 3,DFFHQNx$(drive)_ASAP7_75t_$(vt)=SDFHx$(drive)_ASAP7_75t_$(vt)))

.PHONY: eco eco-cones eco-layout eco-map

# Hold margin of the ECO's repair, in ps. The stage times on placement
# estimates, where a 10 ps margin left a new scan hop 5 ps short at sign-off.
export ECO_HOLD_MARGIN ?= 20

# The 1.0 final stage writes its netlist beside the database
$(ECO_FLOW)/change/changes.txt: $(ECO_SYNTH_DIR)/rru.v $(ECO_START) scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(FLOW_DIR)/final/rru.v --new $(ECO_SYNTH_DIR)/rru.v \
	  $(addprefix --lib ,$(ECO_LIBS)) --hold scan_en=0 --hold test_mode=0 --inserted scan_out \
	  $(addprefix --scan-twin ,$(ECO_TWINS)) --changes $@ --report $(@D)/cones.json

# The patched copy's netlist comes from a make of its own, with that copy's design file
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/rru.v: $(ECO_DESIGN) FORCE
	@$(ECO_MAKE) --no-print-directory synth
endif

eco-cones: $(ECO_FLOW)/change/changes.txt

$(ECO_FLOW)/change/rru_change.odb: $(ECO_FLOW)/change/changes.txt $(ECO_START) flow/eco_change.tcl flow/setup.tcl $(SDC_FILE)
	@mkdir -p $(ECO_FLOW)/floorplan
	cp $(FLOW_DIR)/floorplan/geometry.tcl $(ECO_FLOW)/floorplan/
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_CHANGES=$< \
	  $(TIMED) $(ECO_FLOW)/change/time.txt $(call PNR_RUN,flow/eco_change.tcl,$(ECO_FLOW)/change/rru_change.log)

$(ECO_FLOW)/final/rru.odb: $(ECO_FLOW)/change/rru_change.odb flow/final.tcl flow/setup.tcl
	@mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW) FINAL_INPUT=change \
	  $(TIMED) $(ECO_FLOW)/final/time.txt $(call PNR_RUN,flow/final.tcl,$(ECO_FLOW)/final/rru.log)

$(ECO_FLOW)/final/rru.gds: $(ECO_FLOW)/final/rru.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/final/rru.def \
	  --tech $(KLAYOUT_TECH) --lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty 'fakeram.*' --out $@ \
	  > $(ECO_FLOW)/final/rru_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/final/rru_gds.log; exit 1; }
	@tail -3 $(ECO_FLOW)/final/rru_gds.log

$(ECO_FLOW)/final/rru.png: $(ECO_FLOW)/final/rru.odb flow/image.tcl
	IMAGE_DEF=$(ECO_FLOW)/final/rru.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_TOOL) -no_init -no_splash -exit flow/image.tcl > $(ECO_FLOW)/final/rru_image.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/final/rru_image.log; exit 1; }

eco-layout: $(ECO_FLOW)/final/rru.gds $(ECO_FLOW)/final/rru.png

eco: eco-layout

# Checks of the patched copy: lock, design and bench

.PHONY: eco-bench-check eco-signoff eco-own eco-equiv

eco-bench-check: $(ECO_DESIGN)
	@echo "eco-bench-check: lock, design and bench of the patched copy"
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 12 --out build/signoff/eco_bench

# Whole sign-off of the ECO layout, then the project's own checks on it
eco-signoff: eco-layout
	@echo "eco-signoff: the whole sign-off run on $(ECO_FLOW)/final"
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --out build/signoff/rru_eco $(SIGNOFF_ARGS)
	$(MAKE) eco-own

eco-own: $(ECO_DESIGN)
	$(ECO_MAKE) reset-x
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/final/rru.def --platform $(PLATFORM_DIR)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_FLOW)/final/rru.v
	$(MAKE) layout-report REPORT_FLOW=$(ECO_FLOW)
	@echo "eco-own: the project's own checks passed on the ECO layout"

# Equivalence of the ECO layout's netlist with the patched RTL
eco-equiv: $(ECO_DESIGN)
	$(ECO_MAKE) equiv EQ_NETLIST=$(ECO_FLOW)/final/rru.v EQ_DIR=$(ECO_DIR)/equiv

# Map of the added cells over the 1.0 layout
$(ECO_FLOW)/final/eco_map.png: $(ECO_FLOW)/final/rru.odb scripts/eco_map.py
	python3 scripts/eco_map.py --start $(FLOW_DIR)/final/rru.def --final $(ECO_FLOW)/final/rru.def \
	  --lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) --png $@

eco-map: $(ECO_FLOW)/final/eco_map.png

# Hand-off views of the ECO layout, checked as for 1.0, with the LEF held
# equal to 1.0's (its first line names the files it came from) and the
# model arcs that moved listed
.PHONY: eco-views
eco-views:
	$(MAKE) views
	$(MAKE) views FLOW_DIR=$(ECO_FLOW)
	@tail -n +2 $(FLOW_DIR)/views/rru.lef > $(ECO_DIR)/lef_base.txt
	@tail -n +2 $(ECO_FLOW)/views/rru.lef > $(ECO_DIR)/lef_eco.txt
	@cmp -s $(ECO_DIR)/lef_base.txt $(ECO_DIR)/lef_eco.txt \
	  || { echo "eco-views: the ECO's LEF differs from 1.0's"; exit 1; }
	@echo "eco-views: the ECO's LEF equals 1.0's"
	python3 scripts/eco_arcs.py $(addprefix --before ,$(foreach corner,ss ff,$(FLOW_DIR)/views/work/arcs_model_$(corner).txt)) \
	  $(addprefix --after ,$(foreach corner,ss ff,$(ECO_FLOW)/views/work/arcs_model_$(corner).txt)) | tee $(ECO_DIR)/arcs_moved.txt

# Worst setup and hold paths into and out of the added and changed registers
.PHONY: eco-paths
eco-paths: $(ECO_FLOW)/final/rru.odb flow/eco_paths.tcl
	FLOW_DIR=$(ECO_FLOW) $(call PNR_RUN,flow/eco_paths.tcl,$(ECO_FLOW)/final/eco_paths.log) | grep "^\(eco paths\|setup\|hold\)"
