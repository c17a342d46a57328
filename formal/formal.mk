# Mutant proofs of the search

# mutant.sby reads the files it is given from this folder
FORMAL_DIR := build/formal
FORMAL_RTL := rtl/rru_pkg.sv rtl/rru_clock_gate.sv rtl/rru_regfile.sv rtl/rru_sad_lane.sv \
  rtl/rru_interp.sv rtl/rru_refine_seq.sv
FORMAL_SOURCES := $(FORMAL_RTL) $(wildcard formal/*.sv formal/*.v) formal/mutant.sby

.PHONY: mutant-proof

# list the registers and memories of the search
$(FORMAL_DIR)/registers.txt: $(FORMAL_RTL) formal/clock_gate_model.sv
	@mkdir -p $(@D)
	@echo "mutant-proof: listing the registers of rru_refine_seq"
	@yosys -q -l $(FORMAL_DIR)/registers.log -p 'read_slang --top rru_refine_seq $(FORMAL_RTL) formal/clock_gate_model.sv; proc; opt_clean; tee -q -o $@ select -list t:$$dff %co:+[Q] w:* %i; tee -q -a $@ select -list m:*'

# pair them between the two copies
$(FORMAL_DIR)/start_pairs.svh $(FORMAL_DIR)/held_pairs.svh &: $(FORMAL_DIR)/registers.txt formal/pairs.py
	@python3 formal/pairs.py $< --start $(FORMAL_DIR)/start_pairs.svh --held $(FORMAL_DIR)/held_pairs.svh --skip lane_best_q

# write the mutated copies
$(FORMAL_DIR)/lane1_stuck%/rru_refine_seq_mutant.sv: rtl/rru_refine_seq.sv formal/mutate.py
	@python3 formal/mutate.py --lane 1 --value $* --out $@

# Run one task and require its verdict. The observable mutant must fail with a trace.
define formal_task
	@echo "mutant-proof: $(2)"
	@cd formal && sby -f --prefix ../$(FORMAL_DIR)/mutant mutant.sby $(1) > ../$(FORMAL_DIR)/$(1).log 2>&1; \
	  grep -E "summary: (engine|successful|counterexample|  failed)|DONE" ../$(FORMAL_DIR)/$(1).log | sed 's/^SBY *[0-9:]* //'; \
	  grep -q "DONE ($(3)," ../$(FORMAL_DIR)/$(1).log || { echo "mutant-proof: $(1) did not end in $(3)"; exit 1; }; \
	  [ "$(3)" = PASS ] || grep -q "summary: counterexample trace:" ../$(FORMAL_DIR)/$(1).log \
	    || { echo "mutant-proof: $(1) failed without a counterexample"; exit 1; }
endef

mutant-proof: $(FORMAL_DIR)/start_pairs.svh $(FORMAL_DIR)/held_pairs.svh \
  $(FORMAL_DIR)/lane1_stuck1/rru_refine_seq_mutant.sv $(FORMAL_DIR)/lane1_stuck0/rru_refine_seq_mutant.sv $(FORMAL_SOURCES)
	$(call formal_task,lemmas,lemmas of one copy by induction,PASS)
	$(call formal_task,proof,lane 1 valid stuck at 1 against the RTL by induction,PASS)
	$(call formal_task,observe,lane 1 valid stuck at 0 against the RTL by bounded search,FAIL)
	@echo "mutant-proof: mutant 26 changes no output, and the observable mutant was caught"
