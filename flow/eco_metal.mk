# Metal-only ECO on the release layout
#
# The change comes as patches (ECO_PATCHES) whose patched synthesis and
# cone list are made by the rules of the ECO's sources. This stage maps the
# cones onto the spare cells of the base layers and reconnects them, so that
# only metal and via layers change.

ECO_METAL_DIR := build/eco_metal
ECO_METAL_FLOW ?= $(ECO_METAL_DIR)/rru
ECO_METAL_RELEASE ?= build/rru/final
ECO_METAL_MANIFEST ?= signoff/rru_base.manifest.gz
ECO_METAL_SYNTH ?= $(ECO_METAL_DIR)/synth/rru.v
ECO_METAL_CHANGES ?= $(ECO_METAL_FLOW)/cones/changes.txt
ECO_METAL_CONES ?= $(ECO_METAL_FLOW)/cones/cones.json

# Spare logic types that a cone is mapped onto, and the groups that may give them
ECO_METAL_TYPES ?= INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 BUFx4
ECO_METAL_GROUPS ?= spare_*

# Manhattan distance (um) from a mapped cell's target, the mean place of its
# neighbours, to the spare that takes it: twice a group's reach
ECO_METAL_REACH ?= 48

# Loads that a spare may drive before its net is split over spare buffers
ECO_METAL_FANOUT ?= 12

# Setup margin (ps) of every path through the change, in every mode at both
# corners, and the hold margin (ps) at FF that the routed change is padded to
ECO_METAL_SETUP_MARGIN ?= 0
export ECO_METAL_HOLD_MARGIN ?= 9
ECO_METAL_HOLD_STEP ?= 8
ECO_METAL_HOLD_GUARD ?= 20
ECO_METAL_MODES ?= rru_func rru_func_1200 rru_shift rru_shift_1200

EMF := $(ECO_METAL_FLOW)
ECO_METAL_SDC_DEPS := constraints/rru_func_body.sdc constraints/rru_shift_body.sdc

.PHONY: eco-metal eco-metal-design-1200 eco-metal-start eco-metal-map eco-metal-connect eco-metal-route eco-metal-trial-manifest

# Apply the patches to a copy of the sources and synthesize it, by the
# functional ECO's rules in a make of their own with this stage's folder
ifneq ($(ECO_DIR),$(ECO_METAL_DIR))
$(ECO_METAL_SYNTH): $(ECO_PATCHES) FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco-metal: STOP: no change given, name its patches with ECO_PATCHES"; exit 1; }
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-synth ECO_DIR=$(ECO_METAL_DIR) \
	  ECO_FLOW=$(ECO_METAL_DIR) ECO_PATCHES="$(ECO_PATCHES)"
endif

# Copy the release layout and hold its base layers to the manifest. The
# database is copied last, so that a start that differs leaves no target.
# It is named by its absolute path, which no rule of the layout flow makes,
# so that this stage never rebuilds the release layout.
ECO_METAL_RELEASE_DB := $(abspath $(ECO_METAL_RELEASE))/rru.odb

$(EMF)/start/rru.odb: $(ECO_METAL_RELEASE_DB) scripts/base_manifest.py
	@mkdir -p $(@D)
	@test -f "$(ECO_METAL_MANIFEST)" || { echo "eco-metal: STOP: no base manifest at $(ECO_METAL_MANIFEST)"; exit 1; }
	cp $(ECO_METAL_RELEASE)/rru.def $(ECO_METAL_RELEASE)/rru.v $(ECO_METAL_RELEASE)/rru.spef $(@D)/
	cp $(patsubst %/,%,$(dir $(ECO_METAL_RELEASE)))/floorplan/geometry.tcl $(@D)/
	@python3 scripts/base_manifest.py check --def $(@D)/rru.def --manifest $(ECO_METAL_MANIFEST) \
	  || { echo "eco-metal: STOP: the start layout $(ECO_METAL_RELEASE) differs from $(ECO_METAL_MANIFEST)"; \
	       rm -f $(@D)/rru.* $(@D)/geometry.tcl; exit 1; }
	cp $(ECO_METAL_RELEASE)/rru.odb $@

# With no release layout, stop and say how to build it
$(ECO_METAL_RELEASE_DB):
	@echo "eco-metal: STOP: no release layout at $(ECO_METAL_RELEASE); build it first with make layout-final"; exit 1

eco-metal-start: $(EMF)/start/rru.odb

# A manifest of the release layout in build/, for trials before the committed
# one: make eco-metal ECO_METAL_MANIFEST=$(ECO_METAL_TRIAL_MANIFEST)
ECO_METAL_TRIAL_MANIFEST := $(ECO_METAL_DIR)/rru/trial_base.manifest.gz

eco-metal-trial-manifest:
	@mkdir -p $(dir $(ECO_METAL_TRIAL_MANIFEST))
	python3 scripts/base_manifest.py write --def $(ECO_METAL_RELEASE)/rru.def --out $(ECO_METAL_TRIAL_MANIFEST)

# List the cones of the change against the start's own netlist, its spares aside
$(EMF)/cones/changes.txt: $(ECO_METAL_SYNTH) $(EMF)/start/rru.odb scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(EMF)/start/rru.v --new $(ECO_METAL_SYNTH) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --hold scan_en=0 --hold test_mode=0 --inserted scan_out $(addprefix --scan-twin ,$(ECO_TWINS)) \
	  --spare 'spare_*' --changes $@.new --report $(@D)/cones.json
	@mv $@.new $@

# Design file of the patched copy at the 1.2 GHz grade, for its sign-off configuration
$(ECO_METAL_DIR)/rru/design_1200.json: $(ECO_METAL_DIR)/src/design.json design_1200.json
	@mkdir -p $(@D)
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['clocks'] = json.load(open(sys.argv[2]))['clocks']; \
	  json.dump(d, open(sys.argv[3], 'w'), indent=2)" $^ $@

eco-metal-design-1200: $(ECO_METAL_DIR)/rru/design_1200.json

# Map the cones onto the spare types and prove the result equal
$(EMF)/map/mapped.json: $(ECO_METAL_CHANGES) $(ECO_METAL_SYNTH) $(EMF)/start/rru.odb scripts/eco_metal_map.py \
  scripts/eco_cones.py $(SPARE_REMAP_SCRIPT)
	@mkdir -p $(@D)
	python3 scripts/eco_metal_map.py map --changes $(ECO_METAL_CHANGES) --dead $(ECO_METAL_CONES) \
	  --new $(ECO_METAL_SYNTH) --start $(EMF)/start/rru.v $(addprefix --lib ,$(SLOW_LIBS)) \
	  --types $(ECO_METAL_TYPES) --flavour $(SPARE_FLAVOUR) --remap "$(SPARE_REMAP)" \
	  --work $(@D) --request $(@D)/request.txt --out $@.new
	@mv $@.new $@

eco-metal-map: $(EMF)/map/mapped.json

# Place the spares and the change's neighbours in the start layout
$(EMF)/probe/probe.txt: $(EMF)/map/mapped.json flow/eco_metal_probe.tcl flow/setup.tcl
	@mkdir -p $(@D)
	ECO_METAL_START=$(EMF)/start/rru.odb ECO_METAL_SPEF=$(EMF)/start/rru.spef \
	  ECO_METAL_REQUEST=$(EMF)/map/request.txt ECO_METAL_PROBE=$@.new \
	  $(call PNR_RUN,flow/eco_metal_probe.tcl,$(@D)/probe.log) > /dev/null
	@grep "^eco-metal probe" $(@D)/probe.log
	@mv $@.new $@

# Give each mapped cell a free spare and write the reconnections
$(EMF)/assign/edits.txt: $(EMF)/probe/probe.txt scripts/eco_metal_map.py
	@mkdir -p $(@D)
	python3 scripts/eco_metal_map.py assign --mapped $(EMF)/map/mapped.json --probe $< \
	  --reach $(ECO_METAL_REACH) --groups "$(ECO_METAL_GROUPS)" --lib $(EMF)/map/*_spares.lib \
	  --flavour $(SPARE_FLAVOUR) --fanout $(ECO_METAL_FANOUT) --used $(@D)/spares.txt --edits $@.new
	@mv $@.new $@

# Reconnect the spares, then time each mode on placement estimates
$(EMF)/connect/rru_connect.odb: $(EMF)/assign/edits.txt flow/eco_metal_connect.tcl flow/eco_metal_edits.tcl
	@mkdir -p $(@D)
	set -o pipefail; FLOW_DIR=$(EMF) ECO_METAL_START=$(EMF)/start/rru.odb ECO_METAL_EDITS=$< \
	  $(call PNR_RUN,flow/eco_metal_connect.tcl,$(@D)/rru_connect.log) | grep "^eco-metal\|ERROR"

eco-metal-connect: $(EMF)/connect/timing.ok

# Time one stage's database in each mode, in a run of its own
# $(1) stage, $(2) parasitics, $(3) lists of the spares in use
define eco_metal_timing
$(EMF)/$(1)/timing_%.txt: $(EMF)/$(1)/rru_$(1).odb flow/eco_metal_timing.tcl flow/setup.tcl constraints/%.sdc \
  $(ECO_METAL_SDC_DEPS)
	set -o pipefail; SDC_FILE=constraints/$$*.sdc ECO_METAL_DB=$$< ECO_METAL_PARASITICS=$(2) ECO_METAL_REPORT=$$@.new \
	  ECO_METAL_USED="$(3)" $$(call PNR_RUN,flow/eco_metal_timing.tcl,$(EMF)/$(1)/timing_$$*.log) \
	  | grep "^eco-metal\|ERROR"
	@mv $$@.new $$@

$(EMF)/$(1)/timing.ok: $(foreach mode,$(ECO_METAL_MODES),$(EMF)/$(1)/timing_$(mode).txt) scripts/eco_metal_map.py
	python3 scripts/eco_metal_map.py check --stage $(1) --setup-margin $(ECO_METAL_SETUP_MARGIN) \
	  --reports $(foreach mode,$(ECO_METAL_MODES),$(EMF)/$(1)/timing_$(mode).txt) --table $(EMF)/$(1)/timing.rst
	@touch $$@
endef

$(eval $(call eco_metal_timing,connect,estimate,$(EMF)/assign/spares.txt))
$(eval $(call eco_metal_timing,route,extract,$(EMF)/assign/spares.txt))
$(eval $(call eco_metal_timing,pad,extract,$(EMF)/assign/spares.txt $(EMF)/pad/spares.txt))

# Route the touched nets of the start layout, every cell fixed
$(EMF)/route/rru_route.odb: $(EMF)/connect/timing.ok flow/eco_metal_route.tcl flow/eco_metal_edits.tcl
	@mkdir -p $(@D)
	set -o pipefail; FLOW_DIR=$(EMF) ECO_METAL_STAGE=route ECO_METAL_INPUT=$(EMF)/start/rru.odb ECO_METAL_EDITS=$(EMF)/assign/edits.txt \
	  $(call PNR_RUN,flow/eco_metal_route.tcl,$(@D)/rru_route.log) | grep "^eco-metal\|ERROR"

eco-metal-route: $(EMF)/route/timing.ok

# Pad hold on the routed change with spare hold buffers, and route again
$(EMF)/pad/edits.txt: $(EMF)/route/timing.ok scripts/eco_metal_map.py
	@mkdir -p $(@D)
	python3 scripts/eco_metal_map.py pad --reports $(foreach mode,$(ECO_METAL_MODES),$(EMF)/route/timing_$(mode).txt) \
	  --probe $(EMF)/probe/probe.txt --taken $(EMF)/assign/spares.txt --groups "$(ECO_METAL_GROUPS)" \
	  --reach $(ECO_METAL_REACH) --margin $(ECO_METAL_HOLD_MARGIN) --step $(ECO_METAL_HOLD_STEP) \
	  --guard $(ECO_METAL_HOLD_GUARD) --used $(@D)/spares.txt --edits $@.new
	@mv $@.new $@

$(EMF)/pad/rru_pad.odb: $(EMF)/pad/edits.txt flow/eco_metal_route.tcl flow/eco_metal_edits.tcl
	set -o pipefail; FLOW_DIR=$(EMF) ECO_METAL_STAGE=pad ECO_METAL_INPUT=$(EMF)/route/rru_route.odb ECO_METAL_EDITS=$< \
	  $(call PNR_RUN,flow/eco_metal_route.tcl,$(@D)/rru_pad.log) | grep "^eco-metal\|ERROR"

# Final files with the release's final stage, then GDS and picture
$(EMF)/final/rru.odb: $(EMF)/pad/timing.ok flow/final.tcl flow/setup.tcl
	@mkdir -p $(@D) $(EMF)/floorplan
	cp $(EMF)/start/geometry.tcl $(EMF)/floorplan/
	set -o pipefail; FLOW_DIR=$(EMF) FINAL_INPUT=pad $(TIMED) $(@D)/time.txt $(call PNR_RUN,flow/final.tcl,$(@D)/rru.log) \
	  | grep "^final\|ERROR"

$(EMF)/final/rru.gds: $(EMF)/final/rru.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(EMF)/final/rru.def \
	  --tech $(KLAYOUT_TECH) --lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty 'fakeram.*' --out $@ \
	  > $(EMF)/final/rru_gds.log 2>&1 || { tail -20 $(EMF)/final/rru_gds.log; exit 1; }
	@tail -3 $(EMF)/final/rru_gds.log

$(EMF)/final/rru.png: $(EMF)/final/rru.odb flow/image.tcl
	IMAGE_DEF=$(EMF)/final/rru.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_TOOL) -no_init -no_splash -exit flow/image.tcl > $(EMF)/final/rru_image.log 2>&1 \
	  || { tail -20 $(EMF)/final/rru_image.log; exit 1; }

# Hold the final layout's cells to the start and the manifest, count the
# rerouted nets and list the spares in use
$(EMF)/final/compare.txt: $(EMF)/final/rru.odb scripts/eco_metal_map.py scripts/base_manifest.py
	python3 scripts/base_manifest.py check --def $(EMF)/final/rru.def --manifest $(ECO_METAL_MANIFEST)
	python3 scripts/eco_metal_map.py compare --start $(EMF)/start/rru.def --final $(EMF)/final/rru.def \
	  --touched $(EMF)/route/touched.txt $(EMF)/pad/touched.txt --out $@.new
	@mv $@.new $@
	cat $(EMF)/assign/spares.txt $(EMF)/pad/spares.txt | grep -v "^#" \
	  | sed '1i # spare role master distance_um start_slack_ps implements' > $(EMF)/final/spares_used.txt
	@echo "eco-metal: $$(grep -vc '^#' $(EMF)/final/spares_used.txt) spares in use, listed in $(EMF)/final/spares_used.txt"

eco-metal: $(EMF)/final/rru.gds $(EMF)/final/rru.png $(EMF)/final/compare.txt
	@grep "^cells_\|^nets_" $(EMF)/final/compare.txt
	@echo "eco-metal: $(EMF)/final holds the layout; timing tables in $(EMF)/connect, route and pad/timing.rst"

# Each stop, provoked once in a folder of its own: a start with one cell
# moved, spare types that cannot map the cones, a spare list of one group,
# and a setup margin that no path of the change meets. A target passes only
# when the stage stops with its message.
ECO_METAL_STOPS := $(ECO_METAL_DIR)/rru/stops
ECO_METAL_STOP_NAMES := start map spares timing

.PHONY: eco-metal-stops $(addprefix eco-metal-stop-,$(ECO_METAL_STOP_NAMES))

# $(1) stop, $(2) settings, $(3) target in the stop's flow folder
define eco_metal_stop
eco-metal-stop-$(1): $(3)
	@if $$(MAKE) --no-print-directory ECO_METAL_FLOW=$(ECO_METAL_STOPS)/$(1)/rru $(2) \
	    $(ECO_METAL_STOPS)/$(1)/rru/$(4) > $(ECO_METAL_STOPS)/$(1)/stop.log 2>&1; then \
	  echo "eco-metal-stop-$(1): the stage went through, where it must stop"; exit 1; fi
	@grep "STOP" $(ECO_METAL_STOPS)/$(1)/stop.log \
	  || { tail -5 $(ECO_METAL_STOPS)/$(1)/stop.log; echo "eco-metal-stop-$(1): failed without its message"; exit 1; }
	@echo "eco-metal-stop-$(1): stopped as it must, log in $(ECO_METAL_STOPS)/$(1)/stop.log"
endef

# a copy of the release whose DEF has its first component moved by one site
$(ECO_METAL_STOPS)/start/release/rru.def: $(ECO_METAL_RELEASE_DB)
	@rm -rf $(ECO_METAL_STOPS)/start && mkdir -p $(@D) $(ECO_METAL_STOPS)/start/floorplan
	ln -s $(abspath $(ECO_METAL_RELEASE))/rru.odb $(abspath $(ECO_METAL_RELEASE))/rru.v \
	  $(abspath $(ECO_METAL_RELEASE))/rru.spef $(@D)/
	cp $(EMF)/start/geometry.tcl $(ECO_METAL_STOPS)/start/floorplan/
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); at = text.index('\nCOMPONENTS '); \
	  match = re.compile(r'PLACED \( (\d+) ').search(text, at); \
	  open(sys.argv[2], 'w').write(text[:match.start(1)] + str(int(match.group(1)) + 54) + text[match.end(1):])" \
	  $(ECO_METAL_RELEASE)/rru.def $@

# a copy of the main run's start, so that the other stops begin past the manifest
$(ECO_METAL_STOPS)/%/rru/start/rru.odb: $(EMF)/start/rru.odb
	@rm -rf $(ECO_METAL_STOPS)/$* && mkdir -p $(ECO_METAL_STOPS)/$*/rru
	cp -rp $(EMF)/start $(ECO_METAL_STOPS)/$*/rru/

$(eval $(call eco_metal_stop,start,ECO_METAL_RELEASE=$(ECO_METAL_STOPS)/start/release,$(ECO_METAL_STOPS)/start/release/rru.def,start/rru.odb))
$(eval $(call eco_metal_stop,map,ECO_METAL_TYPES="XOR2x1 INVx1 BUFx4",$(ECO_METAL_STOPS)/map/rru/start/rru.odb,map/mapped.json))
$(eval $(call eco_metal_stop,spares,ECO_METAL_GROUPS=spare_core_01,$(ECO_METAL_STOPS)/spares/rru/start/rru.odb,assign/edits.txt))
$(eval $(call eco_metal_stop,timing,ECO_METAL_SETUP_MARGIN=400,$(ECO_METAL_STOPS)/timing/rru/start/rru.odb,connect/timing.ok))

eco-metal-stops: $(addprefix eco-metal-stop-,$(ECO_METAL_STOP_NAMES))

# Sign-off of the change at both grades in turn, then the project's own
# checks on its layout: the floorplan, the base layers against the release's
# manifest, the scan shift through every chain of its netlist, the reset
# simulation of the patched sources, and slack and skew at both periods
ECO_METAL_CONFIGS ?= rru_eco_metal rru_eco_metal_1200
ECO_METAL_TIMES := $(ECO_METAL_DIR)/signoff_times.txt

.PHONY: eco-metal-signoff eco-metal-own

eco-metal-signoff: eco-metal eco-metal-design-1200
	@rm -f $(ECO_METAL_TIMES)
	@status=0; for config in $(ECO_METAL_CONFIGS); do \
	  python3 scripts/peak_memory.py --out $(ECO_METAL_TIMES) --label $$config -- \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$config $(SIGNOFF_ARGS) || status=1; \
	done; cat $(ECO_METAL_TIMES); exit $$status
	$(MAKE) eco-metal-own

eco-metal-own:
	python3 scripts/check_floorplan.py --def $(EMF)/final/rru.def --platform $(PLATFORM_DIR)
	$(MAKE) --no-print-directory base-check BASE_DEF=$(EMF)/final/rru.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(EMF)/final/rru.v
	$(MAKE) --no-print-directory DESIGN=$(ECO_METAL_DIR)/src/design.json SYNTH_DIR=$(ECO_METAL_DIR)/synth reset-x
	$(MAKE) --no-print-directory layout-report layout-report-1200 REPORT_FLOW=$(EMF)
	@echo "eco-metal-own: the project's own checks passed on the metal-only change"
