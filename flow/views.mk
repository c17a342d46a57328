# Hand-off views of rru

# Settings
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_THREADS ?= 4
VIEWS_OBS_LAYERS ?= M1 M2 M3 M4 M5 M6 M7 M8
# largest difference between a model's arc and the routed block's, ps
VIEWS_TOLERANCE ?= 2

VIEWS_FINAL = $(FLOW_DIR)/final
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LOG = $(VIEWS_DIR)/log
VIEWS_MODES = func shift
VIEWS_CORNERS = ss ff
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,rru.gds rru.lef rru_pins.rst rru.v rru.spef \
  $(foreach mode,$(VIEWS_MODES),rru_$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),rru_$(corner).lib))
VIEWS_STAMP = $(VIEWS_WORK)/final.txt
VIEWS_CHECKED = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arcs_flat_$(corner).txt $(VIEWS_WORK)/arcs_model_$(corner).txt) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/rru_$(mode)_source.txt $(VIEWS_WORK)/rru_$(mode)_written.txt)
views_corner = $(if $(filter ss,$(1)),slow,fast)

# Run one view script in the router with the settings in $(3) and its log in
# VIEWS_LOG, and print only its own progress: $(call views_run,script,log,settings)
views_run = mkdir -p $(VIEWS_WORK) $(VIEWS_LOG) && $(3) $(call PNR_RUN,$(1),$(VIEWS_LOG)/$(2).log) > /dev/null 2>&1 \
  || { tail -20 $(VIEWS_LOG)/$(2).log; exit 1; }; grep -E '^views' $(VIEWS_LOG)/$(2).log

$(VIEWS_DIR)/%: NUM_CORES = $(VIEWS_THREADS)

.PHONY: views views-doc FORCE

# Stamp the final files by size and time. The views follow a new layout,
# while make is kept from laying the block out again on their behalf.
$(VIEWS_STAMP): FORCE
	@for file in $(addprefix $(VIEWS_FINAL)/,rru.odb rru.def rru.v rru.spef rru.gds); do \
	  test -f $$file || { echo "views: no $$file, lay the block out first (make layout-final)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; stat -c '%n %s %Y' $(addprefix $(VIEWS_FINAL)/,rru.odb rru.def rru.v rru.spef rru.gds) > $$tmp; \
	  if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

# Build every view from the final layout, then hold the views to the design
views: $(VIEW_FILES) $(VIEWS_CHECKED)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_FINAL)/rru.def \
	  --layers $(VIEWS_OBS_LAYERS) --tolerance $(VIEWS_TOLERANCE) --doc doc/integration.rst

# Put the pin map of the present layout into the integration guide
views-doc: $(VIEWS_DIR)/rru.lef
	python3 flow/lef.py pins --lef $< --def $(VIEWS_FINAL)/rru.def --out $(VIEWS_DIR)/rru_pins.rst \
	  --doc doc/integration.rst

# Copies of the signed-off files
$(VIEWS_DIR)/rru.gds $(VIEWS_DIR)/rru.v $(VIEWS_DIR)/rru.spef: $(VIEWS_DIR)/%: $(VIEWS_STAMP)
	cp $(VIEWS_FINAL)/$* $@

# Abstract, with the obstructions cut back to the L
$(VIEWS_DIR)/rru.lef: $(VIEWS_STAMP) flow/views_lef.tcl flow/lef.py
	$(call views_run,flow/views_lef.tcl,rru_abstract,VIEWS_ABSTRACT=$(VIEWS_WORK)/rru_abstract.lef)
	python3 flow/lef.py abstract --abstract $(VIEWS_WORK)/rru_abstract.lef --def $(VIEWS_FINAL)/rru.def \
	  --layers $(VIEWS_OBS_LAYERS) --out $@

$(VIEWS_DIR)/rru_pins.rst: $(VIEWS_DIR)/rru.lef
	python3 flow/lef.py pins --lef $< --def $(VIEWS_FINAL)/rru.def --out $@

# Constraints of each mode, and the worst endpoints that they give
$(VIEWS_DIR)/rru_%.sdc $(VIEWS_WORK)/rru_%_source.txt: constraints/rru_%.sdc $(VIEWS_STAMP) flow/views_sdc.tcl
	$(call views_run,flow/views_sdc.tcl,rru_$*_sdc,\
	  SDC_FILE=$< VIEWS_SDC_OUT=$(VIEWS_DIR)/rru_$*.sdc VIEWS_FIGURES=$(VIEWS_WORK)/rru_$*_source.txt)

# The same endpoints from the written constraints
$(VIEWS_WORK)/rru_%_written.txt: $(VIEWS_DIR)/rru_%.sdc $(VIEWS_STAMP) flow/views_sdc.tcl
	$(call views_run,flow/views_sdc.tcl,rru_$*_written,SDC_FILE=$< VIEWS_FIGURES=$@)

# Timing model of each corner, in a session of its own
$(VIEWS_DIR)/rru_%.lib: $(VIEWS_DIR)/rru_func.sdc $(VIEWS_STAMP) flow/views_model.tcl flow/views_setup.tcl
	$(call views_run,flow/views_model.tcl,rru_$*_model,\
	  VIEWS_CORNER=$(call views_corner,$*) VIEWS_SDC=$< VIEWS_LIB=$@ VIEWS_WORK=$(VIEWS_WORK))

# Arcs of chosen ports, timed on the routed block and on a wrapper of each model
$(VIEWS_WORK)/arcs_flat_%.txt: $(VIEWS_DIR)/rru_func.sdc $(VIEWS_STAMP) flow/views_arcs.tcl flow/views_setup.tcl
	$(call views_run,flow/views_arcs.tcl,arcs_flat_$*,\
	  VIEWS_CORNER=$(call views_corner,$*) VIEWS_SIDE=flat VIEWS_SDC=$< VIEWS_ARCS=$@ VIEWS_WORK=$(VIEWS_WORK))

$(VIEWS_WORK)/arcs_model_%.txt: $(VIEWS_DIR)/rru_%.lib $(VIEWS_DIR)/rru_func.sdc $(VIEWS_DIR)/rru.v \
  flow/views_arcs.tcl flow/views_setup.tcl
	$(call views_run,flow/views_arcs.tcl,arcs_model_$*,\
	  VIEWS_CORNER=$(call views_corner,$*) VIEWS_SIDE=model VIEWS_SDC=$(VIEWS_DIR)/rru_func.sdc VIEWS_LIB=$< \
	  VIEWS_NETLIST=$(VIEWS_DIR)/rru.v VIEWS_ARCS=$@ VIEWS_WORK=$(VIEWS_WORK))

# Compare the views with an earlier release's, built in a clone of its own
# commit: the LEF must equal theirs apart from its first line, which names
# its sources, and the model arcs that moved by more than 5 ps are listed.
# LEF_VIEWS is 1.0's views folder, ARC_VIEWS the previous release's.
.PHONY: views-compare
views-compare: views
	@test -n "$(LEF_VIEWS)" -a -n "$(ARC_VIEWS)" || { echo "views-compare: give LEF_VIEWS and ARC_VIEWS"; exit 1; }
	@tail -n +2 $(LEF_VIEWS)/rru.lef > $(VIEWS_WORK)/lef_before.txt
	@tail -n +2 $(VIEWS_DIR)/rru.lef > $(VIEWS_WORK)/lef_now.txt
	@cmp -s $(VIEWS_WORK)/lef_before.txt $(VIEWS_WORK)/lef_now.txt \
	  || { echo "views-compare: the LEF differs from $(LEF_VIEWS)/rru.lef"; exit 1; }
	@echo "views-compare: the LEF equals $(LEF_VIEWS)/rru.lef apart from its first line"
	python3 scripts/eco_arcs.py --threshold 5 $(addprefix --before ,$(foreach corner,ss ff,$(ARC_VIEWS)/work/arcs_model_$(corner).txt)) \
	  $(addprefix --after ,$(foreach corner,ss ff,$(VIEWS_WORK)/arcs_model_$(corner).txt)) | tee $(VIEWS_WORK)/arcs_moved.txt
