# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

include tools/top.mk

TOP_BUILD := $(BUILD)/rsd_top
TOP_JSON := design.json
TOP_ALL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_FILES = $(filter-out rtl/line/%,$(TOP_ALL_FILES))
# The boundary constraints are a hand-off view for the chip, and the capture mode's serve sign-off
# and the views alone, so neither is a layout input
TOP_CONSTRAINTS := $(filter-out constraints/rsd_top/boundary_% constraints/rsd_top/capture.sdc, \
	$(wildcard constraints/rsd_top/*.sdc))
TOP_NETLIST := $(TOP_BUILD)/synth/rsd_top.v
TOP_FLOW_SCRIPTS := $(wildcard flow/rsd_top/*.tcl) flow/rsd_top/config.mk flow/rsd_line/scan_replace.tcl \
	flow/rsd_line/scan_end.tcl flow/rsd_line/capture_fences.tcl
TOP_WORK := $(abspath $(TOP_BUILD))/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/rsd_top/base
TOP_PLACED := $(TOP_BUILD)/place/3_place.def
TOP_GRID := $(TOP_BUILD)/place/2_4_floorplan_pdn.def

# Partition views: from the partition's build, or from PARTITION_VIEWS=FOLDER
PARTITION_VIEWS ?= $(BUILD)/rsd_line/views
TOP_PARTITION_LEF = $(PARTITION_VIEWS)/rsd_line.lef
TOP_PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/rsd_line_slow.lib
TOP_REFERENCE_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(TOP_PARTITION_SLOW_LIB)
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(TOP_REFERENCE_LEF) $(TOP_PARTITION_LEF)

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/rsd_top/config.mk) WORK_HOME=$(TOP_WORK) \
	PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(abspath $(TOP_BUILD)) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
	$(ORFS_TOOLS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top top-synth top-floorplan top-place top-route top-route-flow top-picture-routed top-grt top-early top-floorplan-check top-tm2-check \
	top-picture top-check-tests top-flow

top: top-synth top-floorplan top-place top-route top-floorplan-check top-tm2-check top-early top-picture \
	top-picture-routed

# Write the partition's views first, unless PARTITION_VIEWS names a folder of its own
ifeq ($(PARTITION_VIEWS),$(LINE_VIEWS))
top-synth top-floorplan: line-views
endif

# Synthesis, with the partitions as cells
top-synth:
	@test -f $(TOP_PARTITION_SLOW_LIB) || (echo "top: no partition timing view $(TOP_PARTITION_SLOW_LIB)"; exit 1)
	$(call when_changed,$(TOP_BUILD)/synth.stamp,$(TOP_FILES) $(TOP_CONSTRAINTS) $(TOP_SYNTH_INPUTS) $(TOP_PARTITION_SLOW_LIB), \
	  mkdir -p $(TOP_BUILD)/synth && \
	  printf '%s\n' $(TOP_FILES) > $(TOP_BUILD)/synth/files.f && \
	  $(TOP_SYNTH_CMD) rsd_top $(TOP_BUILD)/synth/files.f constraints/rsd_top/layout.sdc $(TOP_BUILD)/synth \
	    > $(TOP_BUILD)/synth/synth.log 2>&1 && \
	  grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/synth/results.rpt)

# Floorplan script, sized from the partition's abstract
top-floorplan:
	@test -f $(TOP_PARTITION_LEF) || (echo "top: no partition abstract $(TOP_PARTITION_LEF)"; exit 1)
	$(call when_changed,$(TOP_BUILD)/floorplan.stamp,$(TOP_PARTITION_LEF) floorplan/rsd_top.py, \
	  $(PYTHON) floorplan/rsd_top.py --line-lef $(TOP_PARTITION_LEF) --macro-lef $(TOP_REFERENCE_LEF) --out $(TOP_BUILD))

# Floorplan, grid and placement, with a database and a DEF of each stage
top-place: top-synth top-floorplan
	$(call when_changed,$(TOP_BUILD)/place.stamp,$(TOP_NETLIST) $(TOP_BUILD)/floorplan.tcl $(TOP_CONSTRAINTS) $(TOP_FLOW_SCRIPTS) \
	    $(TOP_PARTITION_LEF) $(TOP_PARTITION_SLOW_LIB) $(HOLD_ECO_INPUTS) constraints/rsd_top/capture.sdc, \
	  $(MAKE) --no-print-directory top-flow, $(RC_RULES) $(RC_SCALES) threads=$(THREADS))

top-flow:
	rm -rf $(TOP_WORK) $(TOP_BUILD)/place
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/place
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/rsd_top/layout.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) place > $(TOP_BUILD)/place/flow.log 2>&1 || (tail -30 $(TOP_BUILD)/place/flow.log; exit 1)
	for odb in $(TOP_RESULTS)/[23]_*.odb; do \
	  stage=$$(basename $$odb .odb); \
	  STAGE_ODB=$$odb STAGE_DEF=$(TOP_BUILD)/place/$$stage.def $(TOP_LAYOUT) flow/rsd_top/write_def.tcl \
	    > $(TOP_BUILD)/place/$$stage.def.log 2>&1 || exit 1; \
	done
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	  $(TOP_LAYOUT) flow/rsd_top/place_report.tcl > $(TOP_BUILD)/place/report.txt 2>&1
	grep -E '^(wns|tns|hold|cells|buffers) |^Design area' $(TOP_BUILD)/place/report.txt

# Clock trees, routing, fill and GDS, going on from the placed database
TOP_FINAL := $(TOP_BUILD)/final
TOP_ROUTED := $(TOP_FINAL)/6_final.def
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/rsd_top/base
top-route: top-place
	$(call when_changed,$(TOP_BUILD)/route.stamp,$(TOP_PLACED) $(TOP_FLOW_SCRIPTS) $(TOP_CONSTRAINTS) \
	    $(PARTITION_VIEWS)/rsd_line.gds $(HOLD_ECO_INPUTS) constraints/rsd_top/capture.sdc, \
	  $(MAKE) --no-print-directory top-route-flow, $(RC_RULES) $(RC_SCALES) threads=$(THREADS))

top-route-flow:
	rm -rf $(TOP_FINAL)
	mkdir -p $(TOP_FINAL)
	$(HOLD_ECO_ENV) HOLD_ECO_LEFS='$(TOP_LEFS)' \
	  $(ORFS_TOP) finish > $(TOP_FINAL)/flow.log 2>&1 || (tail -30 $(TOP_FINAL)/flow.log; exit 1)
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/
	grep -hE 'Overflow:|Number of violations|antenna violations|antenna guard' $(TOP_LOGS)/5_*.log | tail -8
	$(call hold_cells,$(TOP_LOGS)) | tee $(TOP_FINAL)/hold_cells.txt

# Trial global route of the placed design
top-grt: top-place
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb ROUTED_ODB=$(TOP_BUILD)/place/grt.odb ROUTED_DEF=$(TOP_BUILD)/place/grt.def \
	CONGESTION_REPORT=$(TOP_BUILD)/place/congestion.rpt PROJECT_ROOT=$(CURDIR) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(TOP_LAYOUT) flow/rsd_top/global_route.tcl > $(TOP_BUILD)/place/grt.log 2>&1
	grep -iE 'overflow|GRT-0096|GRT-0018' $(TOP_BUILD)/place/grt.log | tail -20

# Early sign-off of the placed design
top-early: top-place
	$(call when_changed,$(TOP_BUILD)/early.stamp,$(TOP_PLACED) signoff/rsd_top.toml signoff/rsd_top.limits.toml \
	    $(TOP_JSON) $(TOP_CONSTRAINTS) constraints/rsd_top/capture.sdc, \
	  signoff run signoff/rsd_top.toml --early $(TOP_PLACED) --out $(TOP_BUILD)/early \
	    -D partition_views=$(PARTITION_VIEWS) | tail -20)

# Floorplan targets on the placed design and the flow's settings
top-floorplan-check: top-place
	$(PYTHON) flow/rsd_top/check_floorplan.py --def $(TOP_PLACED) --config flow/rsd_top/config.mk --signoff signoff/rsd_top.toml \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef))

# Wide TopMetal2 spacing on the built grid
top-tm2-check: top-place
	$(PYTHON) flow/rsd_top/check_tm2_spacing.py $(TOP_GRID)

# Layout picture
top-picture: top-place
	$(call when_changed,$(TOP_BUILD)/picture.stamp,$(TOP_PLACED) $(TOP_GRID) flow/rsd_top/picture.tcl, \
	  mkdir -p runs && \
	  PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PLACED) PICTURE_RESOLUTION=4.0 \
	    PICTURE_HIDE="Metal1 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2" \
	    PICTURE_PNG=runs/rsd_top_placed.png $(TOP_PICTURE) flow/rsd_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 && \
	  PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_GRID) PICTURE_RESOLUTION=4.0 PICTURE_HIDE="Metal1 Metal5" \
	    PICTURE_PNG=runs/rsd_top_grid.png $(TOP_PICTURE) flow/rsd_top/picture.tcl >> $(TOP_BUILD)/picture.log 2>&1 && \
	  ls -l runs/rsd_top_placed.png runs/rsd_top_grid.png)

# Picture of the routed top, the grid's top layers hidden
top-picture-routed: top-route
	$(call when_changed,$(TOP_BUILD)/picture_routed.stamp,$(TOP_ROUTED) flow/rsd_top/picture.tcl, \
	  mkdir -p runs && \
	  PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_ROUTED) PICTURE_RESOLUTION=4.0 \
	    PICTURE_HIDE="TopVia1 TopMetal1 TopVia2 TopMetal2" \
	    PICTURE_PNG=runs/rsd_top_routed.png $(TOP_PICTURE) flow/rsd_top/picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1 && \
	  ls -l runs/rsd_top_routed.png)

# Each own check fails on its bad input, with its own fault
# $(call expect_fault,LOG,FAULT,COMMAND) runs COMMAND, which must fail and print FAULT
define expect_fault
	if $(3) > $(1) 2>&1; then echo "top: $(notdir $(1)) passed a bad input"; exit 1; fi
	grep -m1 -e "$(2)" $(1)
endef

TOP_FLOORPLAN_CHECK = $(PYTHON) flow/rsd_top/check_floorplan.py --def $(TOP_PLACED) --signoff signoff/rsd_top.toml \
	$(foreach lef,$(TOP_LEFS),--lef $(lef))

top-check-tests: top-place
	mkdir -p $(TOP_BUILD)/check_tests
	$(call expect_fault,$(TOP_BUILD)/check_tests/tm2.log,are 3.000 um apart, \
	  $(PYTHON) flow/rsd_top/check_tm2_spacing.py tests/cases/tm2_close_trunks.def)
	$(call expect_fault,$(TOP_BUILD)/check_tests/layers.log,MAX_ROUTING_LAYER is TopMetal1, \
	  $(TOP_FLOORPLAN_CHECK) --config tests/cases/floorplan_top_layers.mk)
	$(call expect_fault,$(TOP_BUILD)/check_tests/window.log,FAULT pin .* um from the top core, \
	  $(TOP_FLOORPLAN_CHECK) --config flow/rsd_top/config.mk --lef tests/cases/floorplan_top_window.lef)
	$(call expect_fault,$(TOP_BUILD)/check_tests/margin.log,the west margin is, \
	  $(TOP_FLOORPLAN_CHECK) --config flow/rsd_top/config.mk --lef tests/cases/floorplan_top_margin.lef)
	$(call expect_fault,$(TOP_BUILD)/check_tests/scan.log,scan chain 18 shifts on clk, \
	  $(TOP_FLOORPLAN_CHECK) --config tests/cases/floorplan_top_scan.mk)
	@echo "top: all five checks failed on their bad inputs, as they must"
