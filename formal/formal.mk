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
	@echo "mutant-proof: mutant 25 changes no output, and the observable mutant was caught"

# Release 1.4 against release 1.3, register by register. The reference is
# the RTL of the commit tagged v1.3. Run it at the commit tagged v1.4, since
# release 1.5 changes the intake.
RELEASE_BASE := 89b8249
RELEASE_DIR := build/release_equiv
RELEASE_MODELS := $(addprefix --macro-model ,$(MACRO_MODELS))
RELEASE_ARGS = --changes formal/release_changes.toml --param LANES=$(LANES) --hold scan_en=0 $(RELEASE_MODELS)

.PHONY: release-equiv release-equiv-bad

$(RELEASE_DIR)/base/files.txt:
	@echo "release-equiv: release 1.3's RTL from commit $(RELEASE_BASE)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(@D) \
	  || { echo "release-equiv: commit $(RELEASE_BASE) is not in this checkout's history"; exit 1; }
	@python3 -c "import json; print('\n'.join('$(@D)/' + f for f in json.load(open('$(@D)/design.json'))['files']))" > $@

release-equiv: $(RELEASE_DIR)/base/files.txt
	@echo "release-equiv: the RTL against release 1.3, each clock gate taken as its registers' enable"
	@printf '%s\n' $(RTL_FILES) > $(RELEASE_DIR)/files.txt
	python3 scripts/release_equiv.py --ref $< --new $(RELEASE_DIR)/files.txt $(RELEASE_ARGS) --out $(RELEASE_DIR)/proof

# The same on a copy with one wrong enable, which must not prove: each slot
# of the window input's expected addresses loads on every request.
release-equiv-bad: $(RELEASE_DIR)/base/files.txt
	@echo "release-equiv-bad: a copy of the RTL with one wrong enable must fail"
	@rm -rf $(RELEASE_DIR)/bad
	@mkdir -p $(RELEASE_DIR)/bad
	@cp -r rtl design.json $(RELEASE_DIR)/bad/
	@sed -i 's/assign expected_load = req_valid & (request_slot == 1.(s));/assign expected_load = req_valid;/' \
	  $(RELEASE_DIR)/bad/rtl/rru_win_in.sv
	@! cmp -s rtl/rru_win_in.sv $(RELEASE_DIR)/bad/rtl/rru_win_in.sv \
	  || { echo "release-equiv-bad: the enable to break was not found"; exit 1; }
	@printf '$(RELEASE_DIR)/bad/%s\n' $(RTL_FILES) > $(RELEASE_DIR)/bad/files.txt
	@python3 scripts/release_equiv.py --ref $< --new $(RELEASE_DIR)/bad/files.txt $(RELEASE_ARGS) \
	  --out $(RELEASE_DIR)/bad/proof > $(RELEASE_DIR)/bad/proof.log 2>&1; status=$$?; \
	  cat $(RELEASE_DIR)/bad/proof.log; \
	  test $$status -ne 0 && grep -q "not proved" $(RELEASE_DIR)/bad/proof.log \
	  || { echo "release-equiv-bad: the wrong enable was not caught"; exit 1; }
	@echo "release-equiv-bad: the wrong enable was caught"

# Classifier mutant 106, whose member 3 load ignores the lane of word 2
CLASSIFIER_DIR := build/formal_classifier
CLASSIFIER_RTL := rtl/rru_pkg.sv rtl/rru_clock_gate.sv rtl/rru_classifier.sv
CLASSIFIER_SOURCES := $(CLASSIFIER_RTL) formal/clock_gate_model.sv formal/classifier_miter.sv \
  formal/classifier_relations.sv formal/classifier.sby
# the registers that the relations compare by hand
CLASSIFIER_UNPAIRED := group c_max_x c_min_x c_max_y c_min_y out_entry

.PHONY: classifier-proof

# list the registers of the classifier
$(CLASSIFIER_DIR)/registers.txt: $(CLASSIFIER_RTL) formal/clock_gate_model.sv
	@mkdir -p $(@D)
	@echo "classifier-proof: listing the registers of rru_classifier"
	@yosys -q -l $(CLASSIFIER_DIR)/registers.log -p 'read_slang --top rru_classifier -D SYNTHESIS $(CLASSIFIER_RTL) formal/clock_gate_model.sv; proc; opt_clean; tee -q -o $@ select -list t:$$dff %co:+[Q] w:* %i; tee -q -a $@ select -list m:*'

# pair them between the two copies, all at the start and all but the unpaired ones later
$(CLASSIFIER_DIR)/start_pairs.svh $(CLASSIFIER_DIR)/held_pairs.svh &: $(CLASSIFIER_DIR)/registers.txt
	@sed -n 's|^rru_classifier/\(.*\)$$|      `CLASSIFIER_PAIR(\1)|p' $< > $(CLASSIFIER_DIR)/start_pairs.svh
	@grep -v -E '\(($(subst $(eval) ,|,$(CLASSIFIER_UNPAIRED)))\)' $(CLASSIFIER_DIR)/start_pairs.svh > $(CLASSIFIER_DIR)/held_pairs.svh
	@start=$$(wc -l < $(CLASSIFIER_DIR)/start_pairs.svh); held=$$(wc -l < $(CLASSIFIER_DIR)/held_pairs.svh); \
	  echo "classifier-proof: $$start registers, $$held held equal"; \
	  [ $$(wc -l < $<) -eq $$start ] && [ $$((start - held)) -eq $(words $(CLASSIFIER_UNPAIRED)) ] \
	    || { echo "classifier-proof: the register list does not pair up"; rm -f $(CLASSIFIER_DIR)/*_pairs.svh; exit 1; }

# write the mutated copies
$(CLASSIFIER_DIR)/%/rru_classifier_mutant.sv: rtl/rru_classifier.sv formal/classifier_mutate.py
	@python3 formal/classifier_mutate.py --mutant $* --out $@

# Run one task and require its verdict. A search that must fail must end in a trace.
define classifier_task
	@echo "classifier-proof: $(2)"
	@cd formal && sby -f --prefix ../$(CLASSIFIER_DIR)/classifier classifier.sby $(1) > ../$(CLASSIFIER_DIR)/$(1).log 2>&1; \
	  grep -E "summary: (engine|successful|counterexample|  failed|  reached|unreached)|DONE" ../$(CLASSIFIER_DIR)/$(1).log \
	    | sed 's/^SBY *[0-9:]* //'; \
	  grep -q "DONE ($(3)," ../$(CLASSIFIER_DIR)/$(1).log || { echo "classifier-proof: $(1) did not end in $(3)"; exit 1; }; \
	  [ "$(3)" = PASS ] || grep -q "summary: counterexample trace:" ../$(CLASSIFIER_DIR)/$(1).log \
	    || { echo "classifier-proof: $(1) failed without a counterexample"; exit 1; }
endef

classifier-proof: $(CLASSIFIER_DIR)/start_pairs.svh $(CLASSIFIER_DIR)/held_pairs.svh \
  $(CLASSIFIER_DIR)/lane/rru_classifier_mutant.sv $(CLASSIFIER_DIR)/word/rru_classifier_mutant.sv $(CLASSIFIER_SOURCES)
	$(call classifier_task,cover,the cases of the proof are reached from reset,PASS)
	$(call classifier_task,proof,mutant 106 against the RTL by induction,PASS)
	$(call classifier_task,strict,mutant 106 changes the entry while out_valid is low,FAIL)
	$(call classifier_task,observe,the member 3 load without word 3 against the RTL by bounded search,FAIL)
	@echo "classifier-proof: mutant 106 changes no output that the queue takes, and the observable mutant was caught"
