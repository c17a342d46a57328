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

# Speed grades of the one layout, rru at 941 ps and rru_1200 at 833 ps. The
# first keeps the names of the earlier releases' views, and the work files of
# another grade carry its suffix.
VIEWS_GRADES = rru rru_1200
views_suffix = $(patsubst rru%,%,$(1))
views_source = constraints/rru_$(2)$(call views_suffix,$(1)).sdc
views_arcs = $(VIEWS_WORK)/arcs_$(2)$(call views_suffix,$(1))_$(3).txt

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,rru.gds rru.lef rru_pins.rst rru.v rru.spef) \
  $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(grade)_$(mode).sdc) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(grade)_$(corner).lib))
VIEWS_STAMP = $(VIEWS_WORK)/final.txt
VIEWS_CHECKED = $(foreach grade,$(VIEWS_GRADES),\
  $(foreach corner,$(VIEWS_CORNERS),$(call views_arcs,$(grade),flat,$(corner)) $(call views_arcs,$(grade),model,$(corner))) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(grade)_$(mode)_source.txt $(VIEWS_WORK)/$(grade)_$(mode)_written.txt))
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
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_FINAL)/rru.def --grades $(VIEWS_GRADES) \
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

# Constraints of each grade and mode, and the worst endpoints that they give.
# The grade's file is read where it stands, since it sources the mode's
# body from its own folder.
define views_mode_rules
$(VIEWS_DIR)/$(1)_$(2).sdc $(VIEWS_WORK)/$(1)_$(2)_source.txt &: $(call views_source,$(1),$(2)) \
  constraints/rru_$(2)_body.sdc $(VIEWS_STAMP) flow/views_sdc.tcl
	$$(call views_run,flow/views_sdc.tcl,$(1)_$(2)_sdc,\
	  SDC_FILE=$(call views_source,$(1),$(2)) VIEWS_SDC_OUT=$(VIEWS_DIR)/$(1)_$(2).sdc \
	  VIEWS_FIGURES=$(VIEWS_WORK)/$(1)_$(2)_source.txt)

$(VIEWS_WORK)/$(1)_$(2)_written.txt: $(VIEWS_DIR)/$(1)_$(2).sdc $(VIEWS_STAMP) flow/views_sdc.tcl
	$$(call views_run,flow/views_sdc.tcl,$(1)_$(2)_written,SDC_FILE=$$< VIEWS_FIGURES=$$@)
endef

# Timing model of each grade and corner, in a session of its own, and the
# arcs of chosen ports timed on the routed block and on a wrapper of the model
define views_corner_rules
$(VIEWS_DIR)/$(1)_$(2).lib: $(VIEWS_DIR)/$(1)_func.sdc $(VIEWS_STAMP) flow/views_model.tcl flow/views_setup.tcl
	$$(call views_run,flow/views_model.tcl,$(1)_$(2)_model,\
	  VIEWS_CORNER=$(call views_corner,$(2)) VIEWS_SDC=$$< VIEWS_LIB=$$@ VIEWS_WORK=$(VIEWS_WORK))

$(call views_arcs,$(1),flat,$(2)): $(VIEWS_DIR)/$(1)_func.sdc $(VIEWS_STAMP) flow/views_arcs.tcl flow/views_setup.tcl
	$$(call views_run,flow/views_arcs.tcl,$$(basename $$(@F)),\
	  VIEWS_CORNER=$(call views_corner,$(2)) VIEWS_SIDE=flat VIEWS_SDC=$$< VIEWS_ARCS=$$@ VIEWS_WORK=$(VIEWS_WORK))

$(call views_arcs,$(1),model,$(2)): $(VIEWS_DIR)/$(1)_$(2).lib $(VIEWS_DIR)/$(1)_func.sdc $(VIEWS_DIR)/rru.v \
  flow/views_arcs.tcl flow/views_setup.tcl
	$$(call views_run,flow/views_arcs.tcl,$$(basename $$(@F)),\
	  VIEWS_CORNER=$(call views_corner,$(2)) VIEWS_SIDE=model VIEWS_SDC=$(VIEWS_DIR)/$(1)_func.sdc VIEWS_LIB=$$< \
	  VIEWS_NETLIST=$(VIEWS_DIR)/rru.v VIEWS_ARCS=$$@ VIEWS_WORK=$(VIEWS_WORK))
endef

$(foreach grade,$(VIEWS_GRADES),\
  $(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode_rules,$(grade),$(mode)))) \
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_rules,$(grade),$(corner)))))

# Compare the views with an earlier release's, built in a clone of its own
# commit: the LEF must equal theirs apart from its first line, which names
# its sources, and the model arcs that moved by more than 5 ps are listed.
# LEF_VIEWS is 1.0's views folder, ARC_VIEWS the previous release's. Releases
# before 1.3 have the 1.0625 GHz grade alone, so every grade's arcs are held
# to those, which the period does not enter.
.PHONY: views-compare
views-compare: views
	@test -n "$(LEF_VIEWS)" -a -n "$(ARC_VIEWS)" || { echo "views-compare: give LEF_VIEWS and ARC_VIEWS"; exit 1; }
	@tail -n +2 $(LEF_VIEWS)/rru.lef > $(VIEWS_WORK)/lef_before.txt
	@tail -n +2 $(VIEWS_DIR)/rru.lef > $(VIEWS_WORK)/lef_now.txt
	@cmp -s $(VIEWS_WORK)/lef_before.txt $(VIEWS_WORK)/lef_now.txt \
	  || { echo "views-compare: the LEF differs from $(LEF_VIEWS)/rru.lef"; exit 1; }
	@echo "views-compare: the LEF equals $(LEF_VIEWS)/rru.lef apart from its first line"
	$(foreach grade,$(VIEWS_GRADES),set -o pipefail; \
	  python3 scripts/eco_arcs.py --threshold 5 \
	    $(addprefix --before ,$(foreach corner,$(VIEWS_CORNERS),$(ARC_VIEWS)/work/arcs_model_$(corner).txt)) \
	    $(addprefix --after ,$(foreach corner,$(VIEWS_CORNERS),$(call views_arcs,$(grade),model,$(corner)))) \
	  | tee $(VIEWS_WORK)/arcs_moved$(call views_suffix,$(grade)).txt || exit 1;)
