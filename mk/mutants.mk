# Equivalence proofs of surviving mutants (outside CI: the tracker invariants take about 4 minutes)

MUTANTS_BUILD ?= build/mutants
MUTANTS_TIMEOUT ?= 1800

.PHONY: mutant-proofs mutant-tracker-invariants mutant-tracker-ch1-entries mutant-read-buffer-second-free mutant-proofs-selftest

mutant-proofs: mutant-tracker-invariants mutant-tracker-ch1-entries mutant-read-buffer-second-free
	@echo "mutant-proofs: PASS, mutants 3 and 6 of the mutants check proved equivalent from reset"

# Invariants of the original tracker from reset, by k-induction
mutant-tracker-invariants:
	@mkdir -p $(MUTANTS_BUILD)
	@echo "mutant-tracker-invariants: proving the tracker invariants from reset"
	@rm -rf $(MUTANTS_BUILD)/tracker_invariants
	@timeout $(MUTANTS_TIMEOUT) sby -f formal/mutants/tracker_invariants.sby -d $(MUTANTS_BUILD)/tracker_invariants >$(MUTANTS_BUILD)/tracker_invariants.log 2>&1 \
	  && grep -q "DONE (PASS" $(MUTANTS_BUILD)/tracker_invariants.log \
	  || { tail -n 5 $(MUTANTS_BUILD)/tracker_invariants.log; echo "mutant-tracker-invariants: FAIL ($(MUTANTS_BUILD)/tracker_invariants.log)"; exit 1; }
	@echo "mutant-tracker-invariants: PASS"

# One step of the mutated and the original module from one state, under the invariants
mutant-tracker-ch1-entries: mutant-tracker-invariants
	$(call mutant_step,tracker_ch1_entries)

mutant-read-buffer-second-free:
	$(call mutant_step,read_buffer_second_free)

define mutant_step
	@mkdir -p $(MUTANTS_BUILD)
	@echo "$(1): comparing one step of the mutant with the original"
	@timeout $(MUTANTS_TIMEOUT) yosys -q -l $(MUTANTS_BUILD)/$(1).log -s formal/mutants/$(1).ys >/dev/null 2>&1 \
	  && grep -q "no model found: SUCCESS" $(MUTANTS_BUILD)/$(1).log \
	  || { grep -E "ERROR|FAIL" $(MUTANTS_BUILD)/$(1).log | tail -n 3; echo "$(1): FAIL ($(MUTANTS_BUILD)/$(1).log)"; exit 1; }
	@grep "mutate_cell:" $(MUTANTS_BUILD)/$(1).log
	@echo "$(1): PASS"
endef

# The invariants must not be proved once a release may name an entry beyond the 48, and each step proof on
# a mutant that does change the outputs: bit 7 stuck at 1, and the same node in the first free-slot
# search, which sets the free slot in every cycle
mutant-proofs-selftest:
	@mkdir -p $(MUTANTS_BUILD)/selftest/formal/mutants
	sed '/assume (.*_tid.* < ENTRIES)/d' formal/mutants/tracker_invariants.sv >$(MUTANTS_BUILD)/selftest/formal/mutants/tracker_invariants.sv
	sed 's#^formal/mutants/tracker_invariants.sv#$(MUTANTS_BUILD)/selftest/formal/mutants/tracker_invariants.sv#' formal/mutants/tracker_invariants.sby >$(MUTANTS_BUILD)/selftest/tracker_invariants.sby
	@! cmp -s formal/mutants/tracker_invariants.sv $(MUTANTS_BUILD)/selftest/formal/mutants/tracker_invariants.sv || { echo "mutant-proofs-selftest: the release assumptions were not removed"; exit 1; }
	@rm -rf $(MUTANTS_BUILD)/selftest/tracker_invariants
	@timeout $(MUTANTS_TIMEOUT) sby -f $(MUTANTS_BUILD)/selftest/tracker_invariants.sby -d $(MUTANTS_BUILD)/selftest/tracker_invariants >$(MUTANTS_BUILD)/selftest/tracker_invariants.log 2>&1; \
	! grep -q "DONE (PASS" $(MUTANTS_BUILD)/selftest/tracker_invariants.log && grep -q "failed assertion" $(MUTANTS_BUILD)/selftest/tracker_invariants.log \
	  || { echo "mutant-proofs-selftest: FAIL, the invariants were not refuted without the release assumptions"; exit 1; }
	@echo "mutant-proofs-selftest: tracker_invariants is not proved without the release assumptions, as it must not be"
	sed 's/target const0 B 7/target const1 B 7/' formal/mutants/tracker_ch1_entries.ys >$(MUTANTS_BUILD)/selftest/formal/mutants/tracker_ch1_entries.ys
	sed 's/u_second_free/u_first_free/g' formal/mutants/read_buffer_second_free.ys >$(MUTANTS_BUILD)/selftest/formal/mutants/read_buffer_second_free.ys
	@for proof in tracker_ch1_entries read_buffer_second_free; do \
	  ! cmp -s formal/mutants/$$proof.ys $(MUTANTS_BUILD)/selftest/formal/mutants/$$proof.ys || { echo "mutant-proofs-selftest: $$proof was not changed"; exit 1; }; \
	  if timeout $(MUTANTS_TIMEOUT) yosys -q -l $(MUTANTS_BUILD)/selftest/$$proof.log -s $(MUTANTS_BUILD)/selftest/formal/mutants/$$proof.ys >/dev/null 2>&1; then \
	    echo "mutant-proofs-selftest: FAIL, $$proof passed a mutant that changes the outputs"; exit 1; \
	  fi; \
	  grep -q "model found: FAIL" $(MUTANTS_BUILD)/selftest/$$proof.log || { echo "mutant-proofs-selftest: FAIL, $$proof did not run to a counterexample"; exit 1; }; \
	  echo "mutant-proofs-selftest: $$proof fails on the changed mutant, as it must"; \
	done
	@echo "mutant-proofs-selftest: PASS"
