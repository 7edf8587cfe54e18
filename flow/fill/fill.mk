# ---------------------------------------------------------------------------
# Fill and density
# ---------------------------------------------------------------------------

FILL_OUT ?= $(BUILD)/fill
LINE_FILL_GDS := $(LINE_BUILD)/fill/rsd_line.gds
TOP_FILL_GDS := $(TOP_BUILD)/fill/rsd_top.gds
FILL_LINE_LAYERS := Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5
FILL_TOP_LAYERS := $(FILL_LINE_LAYERS),TopMetal1,TopMetal2
FILL_NOTCH = $(shell $(PYTHON) -c 'import json; print(",".join(str(v) for v in json.load(open("$(TOP_BUILD)/floorplan.json"))["notch"]))')

.PHONY: line-fill top-fill fill-check fill-check-tests density fill-timing

# Partition: front-end filler and Metal1 to Metal5, in a GDS of its own beside the routed one
line-fill: line-route
	$(call when_changed,$(LINE_BUILD)/fill.stamp,$(LINE_FINAL)/6_final.gds flow/fill/fill.py, \
	  mkdir -p $(LINE_BUILD)/fill && \
	  $(PYTHON) flow/fill/fill.py --gds $(LINE_FINAL)/6_final.gds --top rsd_line --out $(LINE_FILL_GDS) \
	    --layers $(FILL_LINE_LAYERS) > $(LINE_BUILD)/fill/fill.log 2>&1 && \
	  grep '^fill:' $(LINE_BUILD)/fill/fill.log | tail -9)

# Top: its own area and channels on the partition's layers, TopMetal1 and TopMetal2 over the whole L,
# with the partitions' fill copied into their cell and the L drawn on 189/0
top-fill: line-fill top-route
	$(call when_changed,$(TOP_BUILD)/fill.stamp,$(TOP_FINAL)/6_final.gds $(LINE_FILL_GDS) flow/fill/fill.py \
	    $(TOP_BUILD)/floorplan.json signoff/rsd_top.toml, \
	  mkdir -p $(TOP_BUILD)/fill && \
	  $(PYTHON) flow/fill/fill.py --gds $(TOP_FINAL)/6_final.gds --top rsd_top --out $(TOP_FILL_GDS) \
	    --layers $(FILL_TOP_LAYERS) --cut notch=$(FILL_NOTCH) --draw-boundary 189/0 --taps signoff/rsd_top.toml \
	    --owned rsd_line=$(FILL_LINE_LAYERS) --add-fill rsd_line=$(LINE_FILL_GDS) > $(TOP_BUILD)/fill/fill.log 2>&1 && \
	  grep '^fill:' $(TOP_BUILD)/fill/fill.log | tail -12)

# Keep-outs of the fill
FILL_CHECK = $(PYTHON) flow/fill/check_fill.py --gds $(TOP_FILL_GDS) --floorplan $(TOP_BUILD)/floorplan.json \
	--taps signoff/rsd_top.toml
fill-check: top-fill
	$(FILL_CHECK)

# Each fault of the fill check, planted in the filled top
FILL_TESTS ?= $(FILL_OUT)/check_tests

# $(call fill_expect_fault,CASE,FAULT) runs the check with the case's edits, which must fail and print FAULT
define fill_expect_fault
	if $(FILL_CHECK) --edit tests/cases/$(1).txt > $(FILL_TESTS)/$(1).log 2>&1; then \
	  echo "fill: $(1) passed a bad input"; exit 1; fi
	grep -m1 -e "$(2)" $(FILL_TESTS)/$(1).log

endef

fill-check-tests: top-fill
	rm -rf $(FILL_TESTS)
	mkdir -p $(FILL_TESTS)
	$(call fill_expect_fault,fill_in_notch,fill shapes on 30/22 lie outside the L)
	$(call fill_expect_fault,fill_under_tap,fill on 134/22 within 5 um of the VSS tap at (1164, 3208))
	$(call fill_expect_fault,fill_near_trunk,TopMetal2 fill shapes lie within 5 um of TopMetal2)
	$(call fill_expect_fault,fill_top_in_partition,the top fills Metal3 inside a partition)
	$(call fill_expect_fault,fill_top_wire_in_partition,Metal4 shapes of the top lie inside a partition)
	$(call fill_expect_fault,fill_no_boundary,no boundary on 189/0)
	@echo "fill: all six faults failed the fill check, as they must"

# Global Activ of the filled top, each partition counted once and multiplied. Activ stood 0.2 points
# over the deck's 35% minimum in release 1.2, which is the floor held here.
ACTIV_MINIMUM ?= 35.2
ACTIV_DENSITY = $(PYTHON) flow/fill/activ_density.py --gds $(TOP_FILL_GDS) --top rsd_top --block rsd_line
.PHONY: activ-density activ-density-check-tests
activ-density: top-fill
	$(ACTIV_DENSITY) --minimum $(ACTIV_MINIMUM)

# The filled top without the top's Activ fill, and a missing layout
activ-density-check-tests: top-fill
	@mkdir -p $(FILL_TESTS)
	if $(ACTIV_DENSITY) --minimum $(ACTIV_MINIMUM) --drop-fill rsd_top > $(FILL_TESTS)/activ_no_fill.log 2>&1; then \
	  echo "fill: activ_no_fill passed a bad input"; exit 1; fi
	grep -m1 -e "FAIL global Activ .* below $(ACTIV_MINIMUM)%" $(FILL_TESTS)/activ_no_fill.log
	if $(PYTHON) flow/fill/activ_density.py --gds $(FILL_TESTS)/absent.gds --top rsd_top \
	    > $(FILL_TESTS)/activ_missing.log 2>&1; then echo "fill: activ_missing passed a bad input"; exit 1; fi
	grep -m1 -e "FAIL cannot read" $(FILL_TESTS)/activ_missing.log
	@echo "fill: both bad inputs failed the Activ check, as they must"

# Density of both levels, the kit's deck and each layer's windows. The routed 1.1 layouts are read
# with DENSITY_LINE_GDS=$(LINE_FINAL)/6_final.gds DENSITY_TOP_GDS=$(VIEWS_BUILD)/rsd_top.gds.
DENSITY_OUT ?= $(FILL_OUT)/density
DENSITY_LINE_GDS ?= $(LINE_FILL_GDS)
DENSITY_TOP_GDS ?= $(TOP_FILL_GDS)
DENSITY_THREADS ?= 3
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_AREAS = $(shell $(PYTHON) -c 'import json; f = json.load(open("$(TOP_BUILD)/floorplan.json")); \
	w, h = f["partition_size"]; print(" ".join(f"--area {n}={x},{y},{x + w},{y + h}" for n, p in f["partitions"].items() \
	for x, y in [p["origin"]]), "--area top_core=" + ",".join(str(v) for v in f["top_core"]))')

# $(call density_run,CELL,GDS,AREAS)
define density_run
	@echo "density: $(1) in $(2)"
	cd $(DENSITY_OUT) && /usr/bin/time -f "density: $(1) deck %e s" klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(2)) \
	  -rd topcell=$(1) -rd report=$(abspath $(DENSITY_OUT))/$(1).lyrdb -rd log=$(abspath $(DENSITY_OUT))/$(1).deck.log \
	  -rd threads=$(DENSITY_THREADS) > $(1).log 2>&1
	grep -h 'Density %\|Total Area' $(DENSITY_OUT)/$(1).log | sed 's/.*: //'
	$(PYTHON) -c 'import collections, xml.etree.ElementTree as tree; \
	  items = collections.Counter(item.find("category").text.strip(chr(39)) for item in tree.parse("$(DENSITY_OUT)/$(1).lyrdb").getroot().iter("item")); \
	  print("density: $(1) markers:", ", ".join(f"{rule} {count}" for rule, count in sorted(items.items())) or "none")' \
	  | tee $(DENSITY_OUT)/$(1)_markers.txt
	$(PYTHON) flow/fill/density_report.py --gds $(2) --top $(1) $(3) --out $(DENSITY_OUT)/$(1)_windows.txt

endef

density:
	rm -rf $(DENSITY_OUT)
	mkdir -p $(DENSITY_OUT)
	$(call density_run,rsd_line,$(DENSITY_LINE_GDS))
	$(call density_run,rsd_top,$(DENSITY_TOP_GDS),$(DENSITY_AREAS))

# Timing with the fill's capacitance
# Sign-off extracts the database, which holds no fill. The fill goes into copies of the routed DEFs
# as one grounded special net, which bounds floating fill from above, and each level is extracted as
# sign-off does. The flat timing of the top runs on both, and the partition alone on its own.
FILL_EXTRACT = $(FILL_OUT)/extract
FILL_TIMING = $(FILL_OUT)/timing
FILL_LINE_SPEF_before_slow = $(FLAT_SIGNOFF_rsd_line)/parasitics/$(FLAT_SIGNOFF_CORNER_slow).spef
FILL_LINE_SPEF_before_fast = $(FLAT_SIGNOFF_rsd_line)/parasitics/$(FLAT_SIGNOFF_CORNER_fast).spef
FILL_LINE_SPEF_after_slow = $(FILL_EXTRACT)/rsd_line_slow.spef
FILL_LINE_SPEF_after_fast = $(FILL_EXTRACT)/rsd_line_fast.spef

# $(call fill_line_timing,STAGE,MODE,CORNER)
define fill_line_timing
	@mkdir -p $(FILL_TIMING)/rsd_line_$(1)
	@TIMING_FIGURES=$(FILL_TIMING)/rsd_line_$(1)/$(2)_$(3).txt TIMING_LIBS="$(FLAT_LIBS_$(3))" \
	TIMING_NETLIST=$(FILL_TIMING)/flat_after/netlists/rsd_line.v TIMING_SDC=constraints/rsd_line/$(2).sdc \
	TIMING_SPEF=$(FILL_LINE_SPEF_$(1)_$(3)) \
	  $(PNR) -exit flow/fill/line_timing.tcl > $(FILL_TIMING)/rsd_line_$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -5 $(FILL_TIMING)/rsd_line_$(1)/$(2)_$(3).log; exit 1; }
	@echo "fill: rsd_line $(1) fill, $(2) at $(3): $$(tr '\n' ' ' < $(FILL_TIMING)/rsd_line_$(1)/$(2)_$(3).txt)"

endef

fill-timing: top-fill
	rm -rf $(FILL_EXTRACT) $(FILL_TIMING)
	mkdir -p $(FILL_EXTRACT) $(FILL_TIMING)
	$(PYTHON) flow/fill/def_fill.py --gds $(LINE_FILL_GDS) --cell rsd_line --def $(LINE_ROUTED) \
	  --out $(FILL_EXTRACT)/rsd_line.def | tail -1
	$(PYTHON) flow/fill/def_fill.py --gds $(TOP_FILL_GDS) --cell rsd_top --def $(TOP_ROUTED) \
	  --out $(FILL_EXTRACT)/rsd_top.def | tail -1
	VIEW_LEFS="$(LINE_LEFS)" FINAL_DEF=$(FILL_EXTRACT)/rsd_line.def VIEW_SPEF_PREFIX=$(FILL_EXTRACT)/rsd_line \
	  $(EXTRACT) > $(FILL_EXTRACT)/rsd_line.log 2>&1 || (tail -20 $(FILL_EXTRACT)/rsd_line.log; exit 1)
	VIEW_LEFS="$(TOP_LEFS)" FINAL_DEF=$(FILL_EXTRACT)/rsd_top.def VIEW_SPEF_PREFIX=$(FILL_EXTRACT)/rsd_top \
	  $(EXTRACT) > $(FILL_EXTRACT)/rsd_top.log 2>&1 || (tail -20 $(FILL_EXTRACT)/rsd_top.log; exit 1)
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FILL_TIMING)/flat_before FLAT_JOBS=1
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FILL_TIMING)/flat_after FLAT_JOBS=1 \
	  FLAT_TOP_SPEF_slow=$(FILL_EXTRACT)/rsd_top_slow.spef FLAT_TOP_SPEF_fast=$(FILL_EXTRACT)/rsd_top_fast.spef \
	  FLAT_LINE_SPEF_slow=$(FILL_LINE_SPEF_after_slow) FLAT_LINE_SPEF_fast=$(FILL_LINE_SPEF_after_fast)
	$(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call fill_line_timing,$(stage),$(mode),$(corner)))))
	$(PYTHON) flow/fill/timing_change.py --flat-before $(FILL_TIMING)/flat_before/summary.txt \
	  --flat-after $(FILL_TIMING)/flat_after/summary.txt --line-before $(FILL_TIMING)/rsd_line_before \
	  --line-after $(FILL_TIMING)/rsd_line_after --out $(FILL_TIMING)/change.txt

# Density windows across the notch, in sign-off's own density run of the top
# The kit's deck counts the part of a window outside the outline on 189/0 as empty, so it flags the
# windows across the notch. This check measures each such window inside the outline, as the deck's own
# marker text does, against the minimum and maximum, and holds every marker to such a window.
DENSITY_SIGNOFF = $(SIGNOFF_OUT)/rsd_top/drc
DENSITY_WINDOWS = $(PYTHON) flow/fill/density_windows.py --gds $(DENSITY_SIGNOFF)/density.gds --top rsd_top
DENSITY_TESTS ?= $(FILL_OUT)/density_tests

.PHONY: density-windows density-windows-check-tests
density-windows:
	@mkdir -p $(FILL_OUT)
	$(DENSITY_WINDOWS) --markers $(DENSITY_SIGNOFF)/density.lyrdb --out $(FILL_OUT)/density_windows.txt \
	  > $(FILL_OUT)/density_windows.log 2>&1 || { tail -20 $(FILL_OUT)/density_windows.log; exit 1; }
	head -16 $(FILL_OUT)/density_windows.txt; tail -1 $(FILL_OUT)/density_windows.txt

# $(call density_expect_fault,CASE,FAULT,OPTIONS) runs the check on a bad input, which must fail and print FAULT
define density_expect_fault
	if $(DENSITY_WINDOWS) --out $(DENSITY_TESTS)/$(1).txt $(3) > $(DENSITY_TESTS)/$(1).log 2>&1; then \
	  echo "density windows: $(1) passed a bad input"; exit 1; fi
	grep -m1 -e "$(2)" $(DENSITY_TESTS)/$(1).log

endef

density-windows-check-tests:
	rm -rf $(DENSITY_TESTS)
	mkdir -p $(DENSITY_TESTS)
	sed -f tests/cases/density_marker_inside.sed $(DENSITY_SIGNOFF)/density.lyrdb > $(DENSITY_TESTS)/marker_inside.lyrdb
	head -c 2000 $(DENSITY_SIGNOFF)/density.lyrdb > $(DENSITY_TESTS)/cut_short.lyrdb
	$(call density_expect_fault,marker_inside,lies inside the outline,--markers $(DENSITY_TESTS)/marker_inside.lyrdb)
	$(call density_expect_fault,cut_short,cannot read,--markers $(DENSITY_TESTS)/cut_short.lyrdb)
	$(call density_expect_fault,no_outline,no outline on 189/0,--markers $(DENSITY_SIGNOFF)/density.lyrdb \
	  --edit tests/cases/density_no_outline.txt)
	$(call density_expect_fault,thin_metal5,FAIL: .*M5Fil.h [0-9.]*% at (1600,0),--markers $(DENSITY_SIGNOFF)/density.lyrdb \
	  --edit tests/cases/density_thin_metal5.txt)
	@echo "density windows: all four bad inputs failed the check, as they must"
