# ---------------------------------------------------------------------------
# Proofs for mutants that the sign-off run leaves undecided
# ---------------------------------------------------------------------------

MUTANT_PROOF_OUT ?= $(BUILD)/mutant_proofs
MUTANT_PROOF_LIMIT ?= 1200
MUTANT_PROVE = $(PYTHON) flow/mutants/prove.py --limit $(MUTANT_PROOF_LIMIT)

# Both mutants change an output when test_mode opens every clock gate, so the proofs hold
# it low as in the func and bist modes. Set MUTANT_PROOF_HOLD empty to see those differences.
MUTANT_PROOF_HOLD ?= --hold test_mode=0

.PHONY: mutant-proofs mutant-proofs-check-tests

# Mutant 2, the compare register never reset, and mutant 14, the tag store capturing after a
# write. The decoder is cut out of the partition, because the engines give no answer on the
# whole partition within the limit; its inputs are then compared in every cycle.
mutant-proofs:
	$(MUTANT_PROVE) --patch tests/cases/mutant_2_cmp_scaled_no_reset.patch --top rsd_detect \
	  $(MUTANT_PROOF_HOLD) --out $(MUTANT_PROOF_OUT)/mutant_2
	$(MUTANT_PROVE) --patch tests/cases/mutant_14_capture_after_write.patch --top rsd_line \
	  --cut rsd_decoder $(MUTANT_PROOF_HOLD) --out $(MUTANT_PROOF_OUT)/mutant_14

# A compare that ignores the scaled error must come out as differing
mutant-proofs-check-tests:
	mkdir -p $(MUTANT_PROOF_OUT)
	status=0; \
	$(MUTANT_PROVE) --patch tests/cases/mutant_detect_compare_zero.patch --top rsd_detect \
	  $(MUTANT_PROOF_HOLD) --out $(MUTANT_PROOF_OUT)/compare_zero > $(MUTANT_PROOF_OUT)/compare_zero.log 2>&1 \
	  || status=$$?; \
	cat $(MUTANT_PROOF_OUT)/compare_zero.log; \
	if [ $$status -eq 1 ] && grep -q '^prove: DIFFERS' $(MUTANT_PROOF_OUT)/compare_zero.log; then \
	  echo "mutant-proofs-check-tests: the stuck compare is reported as differing, as expected"; \
	else \
	  echo "mutant-proofs-check-tests: FAIL, the stuck compare ended with exit $$status and no counterexample"; \
	  exit 1; \
	fi
