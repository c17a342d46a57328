# Release 1.1: frame counts as a functional ECO on the 1.0 layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)

.PHONY: eco-src eco-synth

# Copy the frozen RTL and bench and apply the patches. A patch that does not
# apply exactly stops the build.
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv) scripts/eco_design.py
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
