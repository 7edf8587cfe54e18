# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------

VIEWS_BUILD ?= $(BUILD)/views
VIEWS_STAMPS = $(VIEWS_BUILD)/stamps
VIEWS_LOGS = $(VIEWS_BUILD)/logs

# Routed and filled layouts first. VIEWS_LAYOUTS= takes the results as they stand.
VIEWS_LAYOUTS ?= line-views top-route top-fill

VIEWS_LINE_ODB = $(LINE_RESULTS)/6_final.odb
VIEWS_TOP_ODB = $(TOP_RESULTS)/6_final.odb
VIEWS_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEWS_SRAM_GDS = RM_IHPSG13_1P_512x64_c2_bm_bist=$(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	RM_IHPSG13_2P_512x16_c2_bm_bist=$(SRAM_KIT)/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds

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
VIEWS_TOP_MODES := func shift capture

.PHONY: views views-gds views-lef views-spef views-lib views-netlist views-sdc views-readback views-check-tests

views: views-gds views-lef views-netlist views-spef views-lib views-sdc
	@ls -l $(VIEWS_BUILD)/*.gds $(VIEWS_BUILD)/*.lef $(VIEWS_BUILD)/*.lib $(VIEWS_BUILD)/*.v $(VIEWS_BUILD)/*.spef \
	  $(VIEWS_BUILD)/*.sdc

# GDS of the partition with its fill, and of the filled top with the partition's GDS in its cell
views-gds: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/gds.stamp,$(LINE_FILL_GDS) $(LINE_RESULTS)/6_final.def \
	    $(TOP_FILL_GDS) $(TOP_RESULTS)/6_final.def flow/views/merge_gds.py, \
	  mkdir -p $(VIEWS_LOGS) && \
	  $(PYTHON) flow/views/merge_gds.py --gds $(LINE_FILL_GDS) --def $(LINE_RESULTS)/6_final.def \
	    $(addprefix --macro ,$(VIEWS_SRAM_GDS)) | tee $(VIEWS_LOGS)/gds_rsd_line.log && \
	  cp $(LINE_FILL_GDS) $(VIEWS_BUILD)/rsd_line.gds && \
	  $(PYTHON) flow/views/merge_gds.py --gds $(TOP_FILL_GDS) --def $(TOP_RESULTS)/6_final.def \
	    --partition-gds $(VIEWS_BUILD)/rsd_line.gds $(addprefix --macro ,$(VIEWS_SRAM_GDS)) --out $(VIEWS_BUILD)/rsd_top.gds \
	    | tee $(VIEWS_LOGS)/gds_rsd_top.log)

# Abstracts, read back with their pins, taps and obstructions, and the pins of both with their
# antenna areas against the routed layout
VIEWS_LINE_LEF_REPORT = $(PYTHON) flow/views/lef_report.py --name rsd_line --def $(LINE_ROUTED) \
	--technology-lef $(VIEWS_TECH_LEF) $(addprefix --cell-lef ,$(filter-out $(VIEWS_TECH_LEF),$(LINE_LEFS)))
VIEWS_TOP_LEF_REPORT = $(PYTHON) flow/views/lef_report.py --name rsd_top --floorplan $(TOP_BUILD)/floorplan.json \
	--taps signoff/rsd_top.toml --def $(TOP_ROUTED) --technology-lef $(VIEWS_TECH_LEF) \
	$(addprefix --cell-lef ,$(filter-out $(VIEWS_TECH_LEF),$(TOP_LEFS)))
views-lef: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/lef.stamp,$(VIEWS_LINE_ODB) $(VIEWS_TOP_ODB) $(TOP_BUILD)/floorplan.json \
	    flow/rsd_line/abstract.tcl flow/views/top_abstract.tcl flow/views/lef_readback.tcl flow/views/lef_report.py \
	    flow/views/routed_antenna.py $(TOP_ROUTED) $(TOP_LEFS) $(LINE_ROUTED) $(LINE_LEFS) signoff/rsd_top.toml, \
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
	  $(VIEWS_LINE_LEF_REPORT) --listing $(VIEWS_LOGS)/lef_rsd_line.txt --report $(VIEWS_BUILD)/rsd_line_lef.txt && \
	  $(VIEWS_TOP_LEF_REPORT) --listing $(VIEWS_LOGS)/lef_rsd_top.txt --report $(VIEWS_BUILD)/rsd_top_lef.txt)

# Gate netlists with scan, as routed
views-netlist: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/netlist.stamp,$(LINE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v, \
	  mkdir -p $(VIEWS_BUILD) && \
	  cp $(LINE_RESULTS)/6_final.v $(VIEWS_BUILD)/rsd_line.v && \
	  cp $(TOP_RESULTS)/6_final.v $(VIEWS_BUILD)/rsd_top.v && \
	  grep -c '^module' $(VIEWS_BUILD)/rsd_line.v $(VIEWS_BUILD)/rsd_top.v)

# Parasitics of each level at each corner, as sign-off extracts them
views-spef: $(VIEWS_LAYOUTS)
	$(call when_changed,$(VIEWS_STAMPS)/spef.stamp,$(LINE_ROUTED) $(TOP_ROUTED) $(TOP_PARTITION_LEF) flow/views/extract.tcl, \
	  mkdir -p $(VIEWS_LOGS) && \
	  VIEW_LEFS="$(LINE_LEFS)" FINAL_DEF=$(LINE_ROUTED) VIEW_SPEF_PREFIX=$(VIEWS_BUILD)/rsd_line \
	    $(EXTRACT) > $(VIEWS_LOGS)/spef_rsd_line.log 2>&1 && \
	  VIEW_LEFS="$(TOP_LEFS)" FINAL_DEF=$(TOP_ROUTED) VIEW_SPEF_PREFIX=$(VIEWS_BUILD)/rsd_top \
	    $(EXTRACT) > $(VIEWS_LOGS)/spef_rsd_top.log 2>&1 && \
	  grep -h 'spef' $(VIEWS_LOGS)/spef_rsd_line.log $(VIEWS_LOGS)/spef_rsd_top.log, $(RC_RULES) $(RC_SCALES))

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
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/rsd_line_$(corner).spef $(VIEWS_BUILD)/rsd_top_$(corner).spef) \
	    $(LINE_RESULTS)/6_final.sdc $(TOP_CONSTRAINTS) constraints/rsd_top/capture.sdc flow/views/timing_view.tcl, \
	  $(MAKE) --no-print-directory views-lib-flow)

.PHONY: views-lib-flow
views-lib-flow:
	$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(VIEWS_LINE_ODB),$(VIEWS_BUILD)/rsd_line_$(corner).spef,\
	  $(LINE_RESULTS)/6_final.sdc,$(VIEWS_LINE_LIBS_$(corner)),rsd_line_$(corner)))
	$(foreach mode,$(VIEWS_TOP_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(VIEWS_TOP_ODB),\
	  $(VIEWS_BUILD)/rsd_top_$(corner).spef,constraints/rsd_top/$(mode).sdc,\
	  $(VIEWS_TOP_LIBS_$(corner)) $(VIEWS_BUILD)/rsd_line_$(corner).lib,rsd_top_$(mode)_$(corner))))

# Boundary constraints of the top, by mode
VIEWS_BOUNDARY_SDC = $(wildcard constraints/rsd_top/boundary_*.sdc)
views-sdc:
	$(call when_changed,$(VIEWS_STAMPS)/sdc.stamp,$(VIEWS_BOUNDARY_SDC), \
	  mkdir -p $(VIEWS_BUILD) && \
	  for file in $(VIEWS_BOUNDARY_SDC); do cp $$file $(VIEWS_BUILD)/rsd_top_$$(basename $$file); done)

# Read-back of the abstracts and timing views in a wrapper, against sign-off
# Each read-back is CELL_MODE. The top's views are read back in the functional, shift and capture
# modes, and the partition's, which serve every mode, against the partition's functional sign-off.
VIEWS_READBACKS ?= rsd_top_func rsd_top_shift rsd_top_capture rsd_line_func
VIEWS_READBACK_OUT ?= $(VIEWS_BUILD)/readback
VIEWS_READBACK_TOLERANCE ?= 0.05
# Early and late derates of the top's and the partition's constraints
VIEWS_READBACK_DERATES := 0.95 1.05
VIEWS_READBACK_LEF_rsd_top ?= $(VIEWS_BUILD)/rsd_top.lef
VIEWS_READBACK_LEF_rsd_line ?= $(VIEWS_BUILD)/rsd_line.lef
VIEWS_READBACK_SDC_rsd_top_func ?= constraints/rsd_top/boundary_func.sdc
VIEWS_READBACK_SDC_rsd_top_shift ?= constraints/rsd_top/boundary_shift.sdc
VIEWS_READBACK_SDC_rsd_top_capture ?= constraints/rsd_top/boundary_capture.sdc
VIEWS_READBACK_SDC_rsd_line_func ?= constraints/rsd_line/boundary_func.sdc
VIEWS_READBACK_LIB_rsd_top_func = $(VIEWS_BUILD)/rsd_top_func
VIEWS_READBACK_LIB_rsd_top_shift = $(VIEWS_BUILD)/rsd_top_shift
VIEWS_READBACK_LIB_rsd_top_capture = $(VIEWS_BUILD)/rsd_top_capture
VIEWS_READBACK_LIB_rsd_line_func = $(VIEWS_BUILD)/rsd_line
VIEWS_SIGNOFF_rsd_top ?= $(BUILD)/signoff/rsd_top
VIEWS_SIGNOFF_rsd_line ?= $(BUILD)/signoff/rsd_line
VIEWS_ROUTED_rsd_top = $(TOP_ROUTED)
VIEWS_ROUTED_rsd_line = $(LINE_ROUTED)
VIEWS_SIGNOFF_CORNER_slow = slow_1p08V_125C
VIEWS_SIGNOFF_CORNER_fast = fast_1p32V_m40C

# $(call views_readback,CELL,MODE,CORNER)
# The sign-off report of the mode and corner gives the slacks to compare and each clock's mean
# register arrival, from which the wrapper counts the budgets.
define views_readback
	@report=$(VIEWS_SIGNOFF_$(1))/timing/$(2)/$(VIEWS_SIGNOFF_CORNER_$(3))/sta.tsv; \
	test -f $$report || { echo "views: missing sign-off report $$report"; exit 1; }; \
	test $$report -nt $(VIEWS_ROUTED_$(1)) || { echo "views: $$report is older than the routed $(1)"; exit 1; }; \
	arrivals=$$(awk -F'\t' '$$1 == "reference" { print $$2, $$4 }' $$report | tr '\n' ' '); \
	test -n "$$arrivals" || { echo "views: $$report gives no mean clock arrival"; exit 1; }; \
	echo "views: read back $(1) $(2) at $(3)"; \
	TECH_LEF=$(VIEWS_TECH_LEF) VIEW_LEF=$(VIEWS_READBACK_LEF_$(1)) VIEW_CELL=$(1) VIEW_SDC=$(VIEWS_READBACK_SDC_$(1)_$(2)) \
	READBACK_LIBS="$(firstword $(VIEWS_TOP_LIBS_$(3))) $(VIEWS_READBACK_LIB_$(1)_$(2))_$(3).lib" READBACK_CORNER=$(3) \
	READBACK_ARRIVALS="$$arrivals" READBACK_DERATES="$(VIEWS_READBACK_DERATES)" READBACK_DIR=$(VIEWS_READBACK_OUT)/$(1)_$(2)/$(3) \
	  $(PNR) -exit flow/views/readback.tcl > $(VIEWS_READBACK_OUT)/$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -h '^views:\|rror' $(VIEWS_READBACK_OUT)/$(1)_$(2)_$(3).log; exit 1; }; \
	grep -h '^views:' $(VIEWS_READBACK_OUT)/$(1)_$(2)_$(3).log

endef

# $(call views_compare,CELL,MODE)
# The top's groups whose paths sign-off's report leaves out, since other paths are worse at their
# endpoints, are compared with the flat timing of the same layout instead.
define views_compare
	$(if $(filter rsd_top,$(1)),@for corner in slow fast; do \
	  ports=$(FLAT_OUT)/$(2)_$$corner/ports.txt; \
	  test -f $$ports || { echo "views: missing flat timing $$ports"; exit 1; }; \
	  test $$ports -nt $(VIEWS_ROUTED_rsd_top) || { echo "views: $$ports is older than the routed rsd_top"; exit 1; }; \
	done)
	$(PYTHON) flow/views/readback_compare.py --view-slow $(VIEWS_READBACK_OUT)/$(1)_$(2)/slow/figures.txt \
	  --view-fast $(VIEWS_READBACK_OUT)/$(1)_$(2)/fast/figures.txt \
	  --signoff-slow $(VIEWS_SIGNOFF_$(1))/timing/$(2)/$(VIEWS_SIGNOFF_CORNER_slow)/sta.tsv \
	  --signoff-fast $(VIEWS_SIGNOFF_$(1))/timing/$(2)/$(VIEWS_SIGNOFF_CORNER_fast)/sta.tsv \
	  $(if $(filter rsd_top,$(1)),--flat-slow $(FLAT_OUT)/$(2)_slow/ports.txt --flat-fast $(FLAT_OUT)/$(2)_fast/ports.txt) \
	  --tolerance $(VIEWS_READBACK_TOLERANCE) --table $(VIEWS_READBACK_OUT)/$(1)_$(2).rst

endef

views-readback: views
	rm -rf $(VIEWS_READBACK_OUT)
	mkdir -p $(VIEWS_READBACK_OUT)
	$(foreach readback,$(VIEWS_READBACKS),$(foreach corner,slow fast,\
	  $(call views_readback,$(patsubst %_$(lastword $(subst _, ,$(readback))),%,$(readback)),$(lastword $(subst _, ,$(readback))),$(corner))))
	@failed=""; \
	for readback in $(VIEWS_READBACKS); do \
	  $(MAKE) --no-print-directory views-compare-$$readback || failed="$$failed $$readback"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: read-back failed:$$failed"; exit 1; fi

views-compare-%:
	$(call views_compare,$(patsubst %_$(lastword $(subst _, ,$*)),%,$*),$(lastword $(subst _, ,$*)))

# Each check of the views fails on its bad input
VIEWS_TESTS ?= $(VIEWS_BUILD)/check_tests
VIEWS_READBACK_TEST = $(MAKE) --no-print-directory views-readback VIEWS_LAYOUTS= VIEWS_READBACKS=rsd_top_func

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
	  $(VIEWS_READBACK_TEST) VIEWS_READBACK_OUT=$(VIEWS_TESTS)/without_pin VIEWS_READBACK_LEF_rsd_top=$(VIEWS_TESTS)/without_pin.lef)
	$(call views_expect_fault,$(VIEWS_TESTS)/no_apb.log,no max path for the port group apb_inputs, \
	  $(VIEWS_READBACK_TEST) VIEWS_READBACK_OUT=$(VIEWS_TESTS)/no_apb \
	    VIEWS_READBACK_SDC_rsd_top_func=tests/cases/views_boundary_no_apb.sdc)
	sed -f tests/cases/views_boundary_loose_framer.sed constraints/rsd_top/boundary_func.sdc > $(VIEWS_TESTS)/loose_framer.sdc
	$(call views_expect_fault,$(VIEWS_TESTS)/loose_framer.log,FAULT framer_outputs max: the view at .* more optimistic than sign-off, \
	  $(VIEWS_READBACK_TEST) VIEWS_READBACK_OUT=$(VIEWS_TESTS)/loose_framer VIEWS_READBACK_SDC_rsd_top_func=$(VIEWS_TESTS)/loose_framer.sdc)
	$(call views_expect_fault,$(VIEWS_TESTS)/no_flat.log,views: missing flat timing, \
	  $(VIEWS_READBACK_TEST) VIEWS_READBACK_OUT=$(VIEWS_TESTS)/no_flat FLAT_OUT=$(VIEWS_TESTS)/no_flat_timing)
	for corner in slow fast; do \
	  mkdir -p $(VIEWS_TESTS)/flat_low_timing/func_$$corner; \
	  awk -f tests/cases/views_flat_fr_ready_low.awk $(FLAT_OUT)/func_$$corner/ports.txt \
	    > $(VIEWS_TESTS)/flat_low_timing/func_$$corner/ports.txt; \
	done
	# Take fr_ready's paths out of a copy of sign-off's reports too, since sign-off has listed one
	# since release 1.3 and flat timing then never stands in
	for corner in $(VIEWS_SIGNOFF_CORNER_slow) $(VIEWS_SIGNOFF_CORNER_fast); do \
	  mkdir -p $(VIEWS_TESTS)/signoff_no_fr_ready/timing/func/$$corner; \
	  sed -f tests/cases/views_signoff_no_fr_ready.sed $(VIEWS_SIGNOFF_rsd_top)/timing/func/$$corner/sta.tsv \
	    > $(VIEWS_TESTS)/signoff_no_fr_ready/timing/func/$$corner/sta.tsv; \
	done
	$(call views_expect_fault,$(VIEWS_TESTS)/flat_low.log,FAULT framer_ready min: the view at fr_ready .* more optimistic than flat timing, \
	  $(VIEWS_READBACK_TEST) VIEWS_READBACK_OUT=$(VIEWS_TESTS)/flat_low FLAT_OUT=$(VIEWS_TESTS)/flat_low_timing \
	    VIEWS_SIGNOFF_rsd_top=$(VIEWS_TESTS)/signoff_no_fr_ready)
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
	sed -f tests/cases/views_boundary_capture_loose_reset.sed constraints/rsd_top/boundary_capture.sdc \
	  > $(VIEWS_TESTS)/capture_loose_reset.sdc
	$(call views_expect_fault,$(VIEWS_TESTS)/capture_loose_reset.log,FAULT reset_inputs max: the view at rst_n .* more optimistic than sign-off, \
	  $(VIEWS_READBACK_TEST) VIEWS_READBACKS=rsd_top_capture VIEWS_READBACK_OUT=$(VIEWS_TESTS)/capture_loose_reset \
	    VIEWS_READBACK_SDC_rsd_top_capture=$(VIEWS_TESTS)/capture_loose_reset.sdc)
	$(MAKE) --no-print-directory views-lef-check-tests
	@echo "views: all thirteen checks failed on their bad inputs, as they must"

# Antenna areas of both abstracts, each missing on one pin
VIEWS_LEF_TESTS ?= $(VIEWS_BUILD)/lef_check_tests
VIEWS_LEF_CASES := rsd_top:no_gate_area rsd_top:no_partial_metal rsd_line:line_no_clock_gate \
	rsd_line:line_no_diode_diffusion

.PHONY: views-lef-check-tests
views-lef-check-tests: views-lef
	rm -rf $(VIEWS_LEF_TESTS)
	mkdir -p $(VIEWS_LEF_TESTS)
	for entry in $(VIEWS_LEF_CASES); do \
	  cell=$${entry%%:*}; case=$${entry#*:}; \
	  sed -f tests/cases/views_lef_$$case.sed $(VIEWS_BUILD)/$$cell.lef > $(VIEWS_LEF_TESTS)/$$case.lef; \
	  cmp -s $(VIEWS_BUILD)/$$cell.lef $(VIEWS_LEF_TESTS)/$$case.lef && { echo "views: $$case changed nothing"; exit 1; }; \
	  TECH_LEF=$(VIEWS_TECH_LEF) VIEW_LEF=$(VIEWS_LEF_TESTS)/$$case.lef VIEW_CELL=$$cell VIEW_LISTING=$(VIEWS_LEF_TESTS)/$$case.txt \
	    $(PNR) -exit flow/views/lef_readback.tcl > $(VIEWS_LEF_TESTS)/$${case}_read.log 2>&1; \
	done
	$(call views_expect_fault,$(VIEWS_LEF_TESTS)/no_gate_area.log,input pin apb_paddr.0. has no gate area, \
	  $(VIEWS_TOP_LEF_REPORT) --listing $(VIEWS_LEF_TESTS)/no_gate_area.txt --report $(VIEWS_LEF_TESTS)/no_gate_area_report.txt)
	$(call views_expect_fault,$(VIEWS_LEF_TESTS)/no_partial_metal.log,pin apb_paddr.0. has 0 um2 of partial metal on, \
	  $(VIEWS_TOP_LEF_REPORT) --listing $(VIEWS_LEF_TESTS)/no_partial_metal.txt --report $(VIEWS_LEF_TESTS)/no_partial_metal_report.txt)
	$(call views_expect_fault,$(VIEWS_LEF_TESTS)/line_no_clock_gate.log,input pin clk has no gate area, \
	  $(VIEWS_LINE_LEF_REPORT) --listing $(VIEWS_LEF_TESTS)/line_no_clock_gate.txt \
	    --report $(VIEWS_LEF_TESTS)/line_no_clock_gate_report.txt)
	$(call views_expect_fault,$(VIEWS_LEF_TESTS)/line_no_diode_diffusion.log,pin scan_in.0. has diffusion area 0 um2, \
	  $(VIEWS_LINE_LEF_REPORT) --listing $(VIEWS_LEF_TESTS)/line_no_diode_diffusion.txt \
	    --report $(VIEWS_LEF_TESTS)/line_no_diode_diffusion_report.txt)
	@echo "views: all four abstracts with an antenna area missing failed the read-back, as they must"
