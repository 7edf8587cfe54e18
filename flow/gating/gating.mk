# ---------------------------------------------------------------------------
# Proof that the configuration, derived-constant and BIST clock gates change no port
# ---------------------------------------------------------------------------

GATING_PROOF_OUT ?= $(BUILD)/gating_proof
GATING_PROOF_LIMIT ?= 1800
GATING_REFERENCE ?= 22305de
# Units that the gating change leaves as they are. Their inputs are compared in every cycle, so a
# difference that reaches them is still found, and the engine does not carry their state twice.
GATING_CUTS ?= --cut rsd_tag --cut rsd_synd --cut rsd_kes --cut rsd_chien --cut rsd_cwb
# Held derived constants equal the recomputed ones only five edges into an induction, and each step
# compares the interleaver products over all depths and lengths, which takes more conflicts than the
# engine's own correspondence pass allows. A correspondence pass of that depth and limit runs first.
GATING_ENGINE ?= scorr -F 5 -C 20000; dprove
GATING_PROVE = $(PYTHON) flow/mutants/prove.py --limit $(GATING_PROOF_LIMIT) --top rsd_line \
	--reference $(GATING_REFERENCE) --reset-start rst_n $(GATING_CUTS) --engine "$(GATING_ENGINE)"

.PHONY: gating-proof gating-proof-check-tests line-ungated-flops

# The partition of the checkout against the one before the gates, from reset, with every input free
gating-proof:
	$(GATING_PROVE) --out $(GATING_PROOF_OUT)/proof

# A settling counter one edge short must leave latency stale and come out as differing
gating-proof-check-tests:
	mkdir -p $(GATING_PROOF_OUT)
	status=0; \
	$(GATING_PROVE) --patch tests/cases/gating_settle_short.patch --out $(GATING_PROOF_OUT)/settle_short \
	  > $(GATING_PROOF_OUT)/settle_short.log 2>&1 || status=$$?; \
	cat $(GATING_PROOF_OUT)/settle_short.log; \
	if [ $$status -eq 1 ] && grep -q '^prove: DIFFERS' $(GATING_PROOF_OUT)/settle_short.log; then \
	  echo "gating-proof-check-tests: the short settling counter is reported as differing, as expected"; \
	else \
	  echo "gating-proof-check-tests: FAIL, the short settling counter ended with exit $$status and no counterexample"; \
	  exit 1; \
	fi

# Count the partition's flops that no clock gate drives, by register
line-ungated-flops: line-synth
	$(PYTHON) flow/reports/ungated_flops.py --netlist $(LINE_NETLIST) --out $(LINE_BUILD)/synth/ungated_flops.txt
