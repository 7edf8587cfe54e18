# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------

VIEWS_BUILD ?= $(BUILD)/views
VIEWS_STAMPS = $(VIEWS_BUILD)/stamps
VIEWS_LOGS = $(VIEWS_BUILD)/logs

# Routed layouts first. VIEWS_LAYOUTS= takes the routed results as they stand.
VIEWS_LAYOUTS ?= line-views top-route

VIEWS_LINE_ODB = $(LINE_RESULTS)/6_final.odb
VIEWS_TOP_ODB = $(TOP_RESULTS)/6_final.odb
VIEWS_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEWS_SRAM_GDS = RM_IHPSG13_1P_512x64_c2_bm_bist=$(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	RM_IHPSG13_2P_512x16_c2_bm_bist=$(SRAM_KIT)/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds

# The platform has one extraction rule file, the kit's nominal one
VIEWS_RC_CORNER := nom

# Liberty of each corner for the top, the partition's own view added
VIEWS_TOP_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_TOP_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
VIEWS_TOP_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
VIEWS_LINE_LIBS_slow = $(LINE_SLOW_LIBS)
VIEWS_LINE_LIBS_typ = $(LINE_TYP_LIBS)
VIEWS_LINE_LIBS_fast = $(LINE_FAST_LIBS)
VIEWS_CORNERS := slow typ fast
VIEWS_TOP_MODES := func shift

.PHONY: views views-gds views-lef views-spef views-lib views-netlist views-sdc views-readback views-check-tests

views: views-gds views-lef views-netlist views-spef views-lib views-sdc
	@ls -l $(VIEWS_BUILD)/*.gds $(VIEWS_BUILD)/*.lef $(VIEWS_BUILD)/*.lib $(VIEWS_BUILD)/*.v $(VIEWS_BUILD)/*.spef \
	  $(VIEWS_BUILD)/*.sdc

# GDS of the partition as routed, and of the top with the partition's GDS in its cell
views-gds: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/gds.stamp,$(LINE_RESULTS)/6_final.gds $(LINE_RESULTS)/6_final.def \
	    $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def flow/views/merge_gds.py, \
	  mkdir -p $(VIEWS_LOGS) && \
	  $(PYTHON) flow/views/merge_gds.py --gds $(LINE_RESULTS)/6_final.gds --def $(LINE_RESULTS)/6_final.def \
	    $(addprefix --macro ,$(VIEWS_SRAM_GDS)) | tee $(VIEWS_LOGS)/gds_rsd_line.log && \
	  cp $(LINE_RESULTS)/6_final.gds $(VIEWS_BUILD)/rsd_line.gds && \
	  $(PYTHON) flow/views/merge_gds.py --gds $(TOP_RESULTS)/6_final.gds --def $(TOP_RESULTS)/6_final.def \
	    --partition-gds $(VIEWS_BUILD)/rsd_line.gds $(addprefix --macro ,$(VIEWS_SRAM_GDS)) --out $(VIEWS_BUILD)/rsd_top.gds \
	    | tee $(VIEWS_LOGS)/gds_rsd_top.log)

# Abstracts, read back with their pins, taps and obstructions
views-lef: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/lef.stamp,$(VIEWS_LINE_ODB) $(VIEWS_TOP_ODB) $(TOP_BUILD)/floorplan.json \
	    flow/rsd_line/abstract.tcl flow/views/top_abstract.tcl flow/views/lef_readback.tcl flow/views/lef_report.py \
	    signoff/rsd_top.toml, \
	  mkdir -p $(VIEWS_LOGS) && \
	  FINAL_ODB=$(VIEWS_LINE_ODB) VIEW_LEF=$(VIEWS_BUILD)/rsd_line.lef \
	    $(PNR) -exit flow/rsd_line/abstract.tcl > $(VIEWS_LOGS)/lef_rsd_line.log 2>&1 && \
	  FINAL_ODB=$(VIEWS_TOP_ODB) VIEW_LEF=$(VIEWS_BUILD)/rsd_top.lef \
	    $(PNR) -exit flow/views/top_abstract.tcl > $(VIEWS_LOGS)/lef_rsd_top.log 2>&1 && \
	  grep -h '^views:' $(VIEWS_LOGS)/lef_rsd_line.log $(VIEWS_LOGS)/lef_rsd_top.log && \
	  for cell in rsd_line rsd_top; do \
	    TECH_LEF=$(VIEWS_TECH_LEF) VIEW_LEF=$(VIEWS_BUILD)/$$cell.lef VIEW_CELL=$$cell \
	    VIEW_LISTING=$(VIEWS_LOGS)/lef_$$cell.txt \
	      $(PNR) -exit flow/views/lef_readback.tcl > $(VIEWS_LOGS)/lef_readback_$$cell.log 2>&1 \
	      || { tail -5 $(VIEWS_LOGS)/lef_readback_$$cell.log; exit 1; }; \
	    grep '^views:' $(VIEWS_LOGS)/lef_readback_$$cell.log; \
	  done && \
	  $(PYTHON) flow/views/lef_report.py --listing $(VIEWS_LOGS)/lef_rsd_line.txt --name rsd_line \
	    --report $(VIEWS_BUILD)/rsd_line_lef.txt && \
	  $(PYTHON) flow/views/lef_report.py --listing $(VIEWS_LOGS)/lef_rsd_top.txt --name rsd_top \
	    --floorplan $(TOP_BUILD)/floorplan.json --taps signoff/rsd_top.toml --report $(VIEWS_BUILD)/rsd_top_lef.txt)

# Gate netlists with scan, as routed
views-netlist: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/netlist.stamp,$(LINE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v, \
	  mkdir -p $(VIEWS_BUILD) && \
	  cp $(LINE_RESULTS)/6_final.v $(VIEWS_BUILD)/rsd_line.v && \
	  cp $(TOP_RESULTS)/6_final.v $(VIEWS_BUILD)/rsd_top.v && \
	  grep -c '^module' $(VIEWS_BUILD)/rsd_line.v $(VIEWS_BUILD)/rsd_top.v)

# Parasitics of each level at the one extraction corner
views-spef: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/spef.stamp,$(VIEWS_LINE_ODB) $(VIEWS_TOP_ODB) flow/views/extract.tcl, \
	  mkdir -p $(VIEWS_LOGS) && \
	  FINAL_ODB=$(VIEWS_LINE_ODB) VIEW_RC_CORNER=$(VIEWS_RC_CORNER) VIEW_SPEF=$(VIEWS_BUILD)/rsd_line_$(VIEWS_RC_CORNER).spef \
	    $(PNR) -exit flow/views/extract.tcl > $(VIEWS_LOGS)/spef_rsd_line.log 2>&1 && \
	  FINAL_ODB=$(VIEWS_TOP_ODB) VIEW_RC_CORNER=$(VIEWS_RC_CORNER) VIEW_SPEF=$(VIEWS_BUILD)/rsd_top_$(VIEWS_RC_CORNER).spef \
	    $(PNR) -exit flow/views/extract.tcl > $(VIEWS_LOGS)/spef_rsd_top.log 2>&1 && \
	  grep -h 'RCX-0045\|^views:' $(VIEWS_LOGS)/spef_rsd_line.log $(VIEWS_LOGS)/spef_rsd_top.log)

# Timing views, one session for each level, mode and corner
# $(call views_timing,ODB,SPEF,SDC,LIBS,LIBRARY)
define views_timing
	@echo "views: timing view $(strip $(5))"
	@FINAL_ODB=$(strip $(1)) VIEW_SPEF=$(strip $(2)) VIEW_SDC=$(strip $(3)) VIEW_LIBS="$(strip $(4))" VIEW_LIBRARY=$(strip $(5)) \
	VIEW_LIB=$(VIEWS_BUILD)/$(strip $(5)).lib \
	  $(PNR) -exit flow/views/timing_view.tcl > $(VIEWS_LOGS)/lib_$(strip $(5)).log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/lib_$(strip $(5)).log; exit 1; }
	@grep -h '^views:' $(VIEWS_LOGS)/lib_$(strip $(5)).log

endef

views-lib: views-spef
	$(call when_changed,$(VIEWS_STAMPS)/lib.stamp,$(VIEWS_LINE_ODB) $(VIEWS_TOP_ODB) \
	    $(VIEWS_BUILD)/rsd_line_$(VIEWS_RC_CORNER).spef $(VIEWS_BUILD)/rsd_top_$(VIEWS_RC_CORNER).spef \
	    $(LINE_RESULTS)/6_final.sdc $(TOP_CONSTRAINTS) flow/views/timing_view.tcl, \
	  $(MAKE) --no-print-directory views-lib-flow)

.PHONY: views-lib-flow
views-lib-flow:
	$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(VIEWS_LINE_ODB),$(VIEWS_BUILD)/rsd_line_$(VIEWS_RC_CORNER).spef,\
	  $(LINE_RESULTS)/6_final.sdc,$(VIEWS_LINE_LIBS_$(corner)),rsd_line_$(corner)))
	$(foreach mode,$(VIEWS_TOP_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(VIEWS_TOP_ODB),\
	  $(VIEWS_BUILD)/rsd_top_$(VIEWS_RC_CORNER).spef,constraints/rsd_top/$(mode).sdc,\
	  $(VIEWS_TOP_LIBS_$(corner)) $(VIEWS_BUILD)/rsd_line_$(corner).lib,rsd_top_$(mode)_$(corner))))

# Boundary constraints of the top, by mode
VIEWS_BOUNDARY_SDC = $(wildcard constraints/rsd_top/boundary_*.sdc)
views-sdc:
	$(call when_changed,$(VIEWS_STAMPS)/sdc.stamp,$(VIEWS_BOUNDARY_SDC), \
	  mkdir -p $(VIEWS_BUILD) && \
	  for file in $(VIEWS_BOUNDARY_SDC); do cp $$file $(VIEWS_BUILD)/rsd_top_$$(basename $$file); done)

# Read-back of the top's abstract and functional timing views in a wrapper, against sign-off
VIEWS_READBACK_OUT ?= $(VIEWS_BUILD)/readback
VIEWS_READBACK_LEF ?= $(VIEWS_BUILD)/rsd_top.lef
VIEWS_READBACK_SDC ?= constraints/rsd_top/boundary_func.sdc
VIEWS_READBACK_LIB_slow ?= $(VIEWS_BUILD)/rsd_top_func_slow.lib
VIEWS_READBACK_LIB_fast ?= $(VIEWS_BUILD)/rsd_top_func_fast.lib
VIEWS_SIGNOFF_slow ?= $(BUILD)/signoff/rsd_top/timing/func/slow_1p08V_125C/sta.tsv
VIEWS_SIGNOFF_fast ?= $(BUILD)/signoff/rsd_top/timing/func/fast_1p32V_m40C/sta.tsv
VIEWS_READBACK_INPUTS = $(VIEWS_READBACK_LEF) $(VIEWS_READBACK_SDC) $(VIEWS_READBACK_LIB_slow) $(VIEWS_READBACK_LIB_fast)

# $(call views_readback,CORNER)
define views_readback
	TECH_LEF=$(VIEWS_TECH_LEF) VIEW_LEF=$(VIEWS_READBACK_LEF) VIEW_CELL=rsd_top VIEW_SDC=$(VIEWS_READBACK_SDC) \
	READBACK_LIBS="$(firstword $(VIEWS_TOP_LIBS_$(1))) $(VIEWS_READBACK_LIB_$(1))" READBACK_CORNER=$(1) \
	READBACK_DIR=$(VIEWS_READBACK_OUT)/$(1) \
	  $(PNR) -exit flow/views/readback.tcl > $(VIEWS_READBACK_OUT)/$(1).log 2>&1 || { grep -h '^views:\|rror' $(VIEWS_READBACK_OUT)/$(1).log; exit 1; }
	grep -h '^views:' $(VIEWS_READBACK_OUT)/$(1).log

endef

views-readback: views
	@for file in $(VIEWS_READBACK_INPUTS); do \
	  test -f $$file || { echo "views: missing input $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_READBACK_OUT)
	mkdir -p $(VIEWS_READBACK_OUT)
	$(call views_readback,slow)
	$(call views_readback,fast)
	@for file in $(VIEWS_SIGNOFF_slow) $(VIEWS_SIGNOFF_fast); do \
	  test -f $$file || { echo "views: missing sign-off report $$file"; exit 1; }; \
	  test $$file -nt $(TOP_RESULTS)/6_final.def || { echo "views: $$file is older than the routed top"; exit 1; }; \
	done
	$(PYTHON) flow/views/readback_compare.py --view-slow $(VIEWS_READBACK_OUT)/slow/figures.txt \
	  --view-fast $(VIEWS_READBACK_OUT)/fast/figures.txt --signoff-slow $(VIEWS_SIGNOFF_slow) \
	  --signoff-fast $(VIEWS_SIGNOFF_fast) --table $(VIEWS_READBACK_OUT)/comparison.rst

# Each check of the views fails on its bad input
VIEWS_TESTS ?= $(VIEWS_BUILD)/check_tests
VIEWS_READBACK_TEST = $(MAKE) --no-print-directory views-readback VIEWS_LAYOUTS=

# $(call views_expect_fault,LOG,FAULT,COMMAND) runs COMMAND, which must fail and print FAULT
define views_expect_fault
	if $(3) > $(1) 2>&1; then echo "views: $(notdir $(1)) passed a bad input"; exit 1; fi
	grep -m1 -e "$(2)" $(1)
endef

views-check-tests: views
	rm -rf $(VIEWS_TESTS)
	mkdir -p $(VIEWS_TESTS)
	sed -f tests/cases/views_lef_without_pin.sed $(VIEWS_BUILD)/rsd_top.lef > $(VIEWS_TESTS)/without_pin.lef
	$(call views_expect_fault,$(VIEWS_TESTS)/without_pin.log,pins only in the LEF: ; only in the Liberty: scan_in.19.$$, \
	  $(VIEWS_READBACK_TEST) VIEWS_READBACK_OUT=$(VIEWS_TESTS)/without_pin VIEWS_READBACK_LEF=$(VIEWS_TESTS)/without_pin.lef)
	$(call views_expect_fault,$(VIEWS_TESTS)/no_apb.log,no max path for the port group apb_inputs, \
	  $(VIEWS_READBACK_TEST) VIEWS_READBACK_OUT=$(VIEWS_TESTS)/no_apb VIEWS_READBACK_SDC=tests/cases/views_boundary_no_apb.sdc)
	sed -f tests/cases/views_lef_notch_blocked.sed $(VIEWS_BUILD)/rsd_top.lef > $(VIEWS_TESTS)/notch_blocked.lef
	TECH_LEF=$(VIEWS_TECH_LEF) VIEW_LEF=$(VIEWS_TESTS)/notch_blocked.lef VIEW_CELL=rsd_top \
	VIEW_LISTING=$(VIEWS_TESTS)/notch_blocked.txt $(PNR) -exit flow/views/lef_readback.tcl > $(VIEWS_TESTS)/notch_read.log 2>&1
	$(call views_expect_fault,$(VIEWS_TESTS)/notch_blocked.log,obstructions on Metal3 lie in the notch, \
	  $(PYTHON) flow/views/lef_report.py --listing $(VIEWS_TESTS)/notch_blocked.txt --name rsd_top \
	    --floorplan $(TOP_BUILD)/floorplan.json --taps signoff/rsd_top.toml --report $(VIEWS_TESTS)/notch_blocked_report.txt)
	$(call views_expect_fault,$(VIEWS_TESTS)/taps_shifted.log,VDD on TopMetal2 at (864, 3208) is on 0 pins, \
	  $(PYTHON) flow/views/lef_report.py --listing $(VIEWS_LOGS)/lef_rsd_top.txt --name rsd_top \
	    --floorplan $(TOP_BUILD)/floorplan.json --taps tests/cases/views_taps_shifted.toml --report $(VIEWS_TESTS)/taps_report.txt)
	$(call views_expect_fault,$(VIEWS_TESTS)/gds_die.log,bounding box of rsd_line is .* not the die, \
	  $(PYTHON) flow/views/merge_gds.py --gds $(VIEWS_BUILD)/rsd_line.gds --def $(TOP_RESULTS)/6_final.def)
	@echo "views: all five checks failed on their bad inputs, as they must"
