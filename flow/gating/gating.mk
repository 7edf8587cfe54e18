# ---------------------------------------------------------------------------
# Proofs that the configuration, derived-constant and BIST clock gates change no port
# ---------------------------------------------------------------------------

GATING_PROOF_OUT ?= $(BUILD)/gating_proof
GATING_PROOF_LIMIT ?= 3600
GATING_LEMMAS = $(PYTHON) flow/gating/gate_lemmas.py --limit $(GATING_PROOF_LIMIT)

# The partition before the gates. Units that the change
# leaves as they were are cut out: their inputs are compared in every cycle, so a difference that
# reaches them is still found, and the engine does not carry their state twice.
GATING_REFERENCE ?= 22305de
GATING_CUTS ?= --cut rsd_tag --cut rsd_synd --cut rsd_kes --cut rsd_chien --cut rsd_cwb
# Held constants equal the recomputed ones only five edges into an induction, and each step compares
# the interleaver products over every depth and length, which takes more conflicts than the engine's
# own correspondence pass allows. A pass of that depth and limit therefore runs first.
GATING_ENGINE ?= scorr -F 5 -C 20000; dprove
GATING_COMPARE = $(PYTHON) flow/mutants/prove.py --limit $(GATING_PROOF_LIMIT) --top rsd_line \
	--reference $(GATING_REFERENCE) --reset-start rst_n $(GATING_CUTS) --engine "$(GATING_ENGINE)"

.PHONY: gating-proof gating-proof-check-tests line-ungated-flops gating-saving

# Every closed gate holds exactly what its registers would load, in every cycle from reset, and the
# partition's outputs and cut inputs equal those of the partition before the gates
gating-proof:
	$(GATING_LEMMAS) --out $(GATING_PROOF_OUT)/lemmas
	$(GATING_COMPARE) --out $(GATING_PROOF_OUT)/compare

# A settling counter or a BIST tail one edge short must break an invariant, and the short settling
# counter must also differ from the partition before the gates
gating-proof-check-tests:
	mkdir -p $(GATING_PROOF_OUT)
	for case in gating_settle_short gating_bist_tail_short; do \
	  status=0; \
	  $(GATING_LEMMAS) --patch tests/cases/$$case.patch --out $(GATING_PROOF_OUT)/$$case \
	    > $(GATING_PROOF_OUT)/$$case.log 2>&1 || status=$$?; \
	  cat $(GATING_PROOF_OUT)/$$case.log; \
	  if [ $$status -eq 1 ] && grep -q '^gate lemmas: FAIL' $(GATING_PROOF_OUT)/$$case.log; then \
	    echo "gating-proof-check-tests: $$case breaks an invariant, as expected"; \
	  else \
	    echo "gating-proof-check-tests: FAIL, $$case ended with exit $$status and no broken invariant"; \
	    exit 1; \
	  fi; \
	done
	status=0; \
	$(GATING_COMPARE) --patch tests/cases/gating_settle_short.patch --out $(GATING_PROOF_OUT)/settle_short_compare \
	  > $(GATING_PROOF_OUT)/settle_short_compare.log 2>&1 || status=$$?; \
	cat $(GATING_PROOF_OUT)/settle_short_compare.log; \
	if [ $$status -eq 1 ] && grep -q '^prove: DIFFERS' $(GATING_PROOF_OUT)/settle_short_compare.log; then \
	  echo "gating-proof-check-tests: the short settling counter differs from the partition before the gates, as expected"; \
	else \
	  echo "gating-proof-check-tests: FAIL, the comparison ended with exit $$status and no counterexample"; \
	  exit 1; \
	fi

# Count the partition's flops that no clock gate drives, by register
line-ungated-flops: line-synth
	$(PYTHON) flow/reports/ungated_flops.py --netlist $(LINE_NETLIST) --out $(LINE_BUILD)/synth/ungated_flops.txt

# Expected saving of the new gates at the peak workload, from an earlier routed build
# GATING_SAVING_BEFORE is a build folder with the routed partition, its sign-off power, the
# workload's activity and the per-instance report of make recovery-power.
GATING_SAVING_OUT ?= $(BUILD)/gating_saving
gating-saving: line-synth
	@test -n "$(GATING_SAVING_BEFORE)" || (echo "gating saving: name the routed build as GATING_SAVING_BEFORE=FOLDER"; exit 1)
	$(PYTHON) flow/gating/saving.py --netlist $(LINE_NETLIST) \
	  --layout $(call attribution_line,$(GATING_SAVING_BEFORE))/6_final.v \
	  --spef $(call attribution_line,$(GATING_SAVING_BEFORE))/6_final.spef \
	  --power $(GATING_SAVING_BEFORE)/recovery/power/line/instances_typ.rpt \
	  --signoff-power $(GATING_SAVING_BEFORE)/signoff/rsd_line/power/instances.tsv \
	  --activity $(foreach line,$(GRID_LINES),$(GATING_SAVING_BEFORE)/grid/workload/$(line).txt) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --clock clk --supply $(GRID_SUPPLY) \
	  --partitions $(words $(GRID_LINES)) --out $(GATING_SAVING_OUT)

# A configuration pin that toggles inside the window must stop the estimate
.PHONY: gating-saving-check-tests
gating-saving-check-tests:
	mkdir -p $(GATING_SAVING_OUT)
	status=0; \
	$(PYTHON) flow/gating/saving.py --netlist $(LINE_NETLIST) --layout none --spef none --power none --signoff-power none \
	  --activity tests/cases/gating_saving_cfg_moves.txt --liberty none --clock clk --out $(GATING_SAVING_OUT)/check_tests \
	  > $(GATING_SAVING_OUT)/check_tests.log 2>&1 || status=$$?; \
	cat $(GATING_SAVING_OUT)/check_tests.log; \
	if [ $$status -ne 0 ] && grep -q 'cfg_depth\[0\] change inside the window' $(GATING_SAVING_OUT)/check_tests.log; then \
	  echo "gating-saving-check-tests: the toggling configuration pin stops the estimate, as expected"; \
	else \
	  echo "gating-saving-check-tests: FAIL, the estimate ended with exit $$status without naming cfg_depth[0]"; \
	  exit 1; \
	fi
