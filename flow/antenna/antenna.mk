# ---------------------------------------------------------------------------
# The kit's antenna deck on both levels
# ---------------------------------------------------------------------------

ANTENNA_BUILD ?= $(BUILD)/antenna
ANTENNA_THREADS ?= 3
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
ANTENNA_KIT_FILES = $(ANTENNA_KIT_DECK)/run_drc.py $(ANTENNA_KIT_DECK)/rule_decks/antenna.drc
ANTENNA_CASES := tests/cases/antenna_long_inputs.toml

# The partition's GDS is the one that its sign-off reads, so fill counts once it is there. The
# top's is the hand-off GDS, in which the partition cell is the partition's own GDS.
ANTENNA_LINE_GDS := $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/rsd_line.toml", "rb"))["files"]["gds"])')
ANTENNA_TOP_GDS = $(VIEWS_BUILD)/rsd_top.gds
ANTENNA_LINE_TIMEOUT ?= 1800
ANTENNA_TOP_TIMEOUT ?= 5400

ANTENNA_DECK = $(PYTHON) flow/antenna/antenna_deck.py --threads $(ANTENNA_THREADS)

.PHONY: antenna-deck antenna-deck-line antenna-deck-top antenna-check-tests antenna-ports antenna-ports-check-tests

# Both levels side by side, since the deck runs mostly on one core
antenna-deck: line-route views-gds
	$(MAKE) --no-print-directory -j2 antenna-deck-line antenna-deck-top
	@grep -h '^level\|^seconds\|^markers' $(ANTENNA_BUILD)/rsd_line/summary.txt $(ANTENNA_BUILD)/rsd_top/summary.txt

antenna-deck-line: line-route
	$(call when_changed,$(ANTENNA_BUILD)/rsd_line.stamp,$(ANTENNA_LINE_GDS) flow/antenna/antenna_deck.py $(ANTENNA_KIT_FILES), \
	  $(ANTENNA_DECK) --level rsd_line --gds $(ANTENNA_LINE_GDS) --top-cell rsd_line --timeout $(ANTENNA_LINE_TIMEOUT) \
	    --out $(ANTENNA_BUILD)/rsd_line, $(ANTENNA_THREADS))

antenna-deck-top: views-gds
	$(call when_changed,$(ANTENNA_BUILD)/rsd_top.stamp,$(ANTENNA_TOP_GDS) flow/antenna/antenna_deck.py $(ANTENNA_KIT_FILES), \
	  $(ANTENNA_DECK) --level rsd_top --gds $(ANTENNA_TOP_GDS) --top-cell rsd_top --timeout $(ANTENNA_TOP_TIMEOUT) \
	    --out $(ANTENNA_BUILD)/rsd_top, $(ANTENNA_THREADS))

# Each failure of the check on its bad input
ANTENNA_TESTS ?= $(ANTENNA_BUILD)/check_tests

# $(call antenna_expect_fault,LOG,FAULT,COMMAND) runs COMMAND, which must fail and print FAULT
define antenna_expect_fault
	if $(3) > $(1) 2>&1; then echo "antenna: $(notdir $(1)) passed a bad input"; exit 1; fi
	grep -m1 -e "$(2)" $(1) || { echo "antenna: $(notdir $(1)) failed without \"$(2)\""; tail -5 $(1); exit 1; }

endef

# Strips on one input of each level, side by side
ANTENNA_STRIP_GDS_rsd_line = $(ANTENNA_LINE_GDS)
ANTENNA_STRIP_GDS_rsd_top = $(ANTENNA_TOP_GDS)
ANTENNA_STRIP_DEF_rsd_line = $(LINE_ROUTED)
ANTENNA_STRIP_DEF_rsd_top = $(TOP_ROUTED)
ANTENNA_STRIP_RULE_rsd_line := Ant.b_Metal4
ANTENNA_STRIP_RULE_rsd_top := Ant.e_Metal3
ANTENNA_STRIP_TIMEOUT_rsd_line = $(ANTENNA_LINE_TIMEOUT)
ANTENNA_STRIP_TIMEOUT_rsd_top = $(ANTENNA_TOP_TIMEOUT)

antenna-check-tests: line-route views-gds
	rm -rf $(ANTENNA_TESTS)
	mkdir -p $(ANTENNA_TESTS)
	$(MAKE) --no-print-directory -j2 antenna-strip-rsd_line antenna-strip-rsd_top
	@echo "antenna: a strip whose plate joins other pins"
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/touching.log,FAIL the strip on in_symbol.0. touches [0-9]* shapes of other nets, \
	  $(PYTHON) flow/antenna/long_strip.py --gds $(ANTENNA_STRIP_GDS_rsd_line) --cases $(ANTENNA_CASES) \
	    --case rsd_line_touching --out $(ANTENNA_TESTS)/touching.gds)
	@echo "antenna: a pin that leaves its layer before its gate, with no other input to take"
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/no_low_pin.log,FAIL apb_paddr.1. leaves Metal3 on its way to its gate.*no input starting with, \
	  $(PYTHON) flow/antenna/long_strip.py --gds $(ANTENNA_STRIP_GDS_rsd_top) --def tests/cases/antenna_def_pin_leaves_layer.def \
	    --cases $(ANTENNA_CASES) --case rsd_top_no_low_pin --out $(ANTENNA_TESTS)/no_low_pin.gds)
	@echo "antenna: a missing GDS, a crash, a time-out, a report cut short and a report of another deck"
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/missing.log,FAIL rsd_line: no GDS at, \
	  $(ANTENNA_DECK) --level rsd_line --gds $(ANTENNA_TESTS)/absent.gds --top-cell rsd_line --out $(ANTENNA_TESTS)/missing)
	echo "not a layout" > $(ANTENNA_TESTS)/not_a_layout.gds
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/crash.log,FAIL rsd_line: 0 results databases, \
	  $(ANTENNA_DECK) --level rsd_line --gds $(ANTENNA_TESTS)/not_a_layout.gds --top-cell rsd_line --out $(ANTENNA_TESTS)/crash)
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/timeout.log,FAIL rsd_line: the deck did not finish within 5 s, \
	  $(ANTENNA_DECK) --level rsd_line --gds $(ANTENNA_LINE_GDS) --top-cell rsd_line --timeout 5 --out $(ANTENNA_TESTS)/timeout)
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/cut_short.log,FAIL rsd_line: cannot parse the results database, \
	  $(ANTENNA_DECK) --level rsd_line --report tests/cases/antenna_cut_short.lyrdb --out $(ANTENNA_TESTS)/cut_short)
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/other_deck.log,FAIL rsd_line: .* lacks the categories of 31 rules, \
	  $(ANTENNA_DECK) --level rsd_line --report tests/cases/antenna_other_deck.lyrdb --out $(ANTENNA_TESTS)/other_deck)
	@echo "antenna: all nine checks failed on their bad inputs, as they must"

antenna-strip-%:
	@echo "antenna: an input of $* with a long strip"
	$(PYTHON) flow/antenna/long_strip.py --gds $(ANTENNA_STRIP_GDS_$*) --def $(ANTENNA_STRIP_DEF_$*) \
	  --cases $(ANTENNA_CASES) --case $* --out $(ANTENNA_TESTS)/$*_long_input.gds
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/$*_long_input.log,FAIL $*: .* markers in .*$(ANTENNA_STRIP_RULE_$*), \
	  $(ANTENNA_DECK) --level $* --gds $(ANTENNA_TESTS)/$*_long_input.gds --top-cell $* \
	    --timeout $(ANTENNA_STRIP_TIMEOUT_$*) --out $(ANTENNA_TESTS)/$*_long_input)

# Ratios of the top's input ports, from its abstract, against 90% of the deck's limits
ANTENNA_PORTS = $(PYTHON) flow/antenna/port_ratios.py --cell rsd_top
antenna-ports: views-lef
	@mkdir -p $(ANTENNA_BUILD)
	$(ANTENNA_PORTS) --lef $(VIEWS_BUILD)/rsd_top.lef --report $(ANTENNA_BUILD)/rsd_top_ports.txt

# An input without its diode above the share, and an abstract that is missing
antenna-ports-check-tests: views-lef
	rm -rf $(ANTENNA_TESTS)/ports
	mkdir -p $(ANTENNA_TESTS)/ports
	sed -f tests/cases/antenna_port_over_ratio.sed $(VIEWS_BUILD)/rsd_top.lef > $(ANTENNA_TESTS)/ports/over_ratio.lef
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/ports/over_ratio.log,input apb_paddr.4. at ratio 195.4. above 180 without a diode, \
	  $(ANTENNA_PORTS) --lef $(ANTENNA_TESTS)/ports/over_ratio.lef --report $(ANTENNA_TESTS)/ports/over_ratio.txt)
	$(call antenna_expect_fault,$(ANTENNA_TESTS)/ports/missing.log,FAIL rsd_top: cannot read, \
	  $(ANTENNA_PORTS) --lef $(ANTENNA_TESTS)/ports/absent.lef --report $(ANTENNA_TESTS)/ports/missing.txt)
	@echo "antenna: both bad inputs failed the port check, as they must"
