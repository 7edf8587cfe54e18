# Bowhead-RSD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

include tools/tools.mk

PYTHON ?= python3
BUILD := build

.PHONY: all
all: line top views

# Content stamps
# $(call when_changed,STAMP,INPUTS,COMMANDS[,SETTINGS]) runs COMMANDS unless
# STAMP holds the hash of the INPUTS' names and contents, and of SETTINGS, from
# the last run that passed.
define when_changed
	@mkdir -p $(dir $(1))
	@sum=$$( (echo "$(2) $(4)"; cat $(2)) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  { $(3) ; } || exit 1; \
	  echo $$sum > $(1); \
	fi
endef

# ---------------------------------------------------------------------------
# Line partition
# ---------------------------------------------------------------------------

LINE_BUILD := $(BUILD)/rsd_line
LINE_JSON := designs/rsd_line.json
LINE_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LINE_JSON)"))["files"]))')
# The boundary constraints serve the read-back of the views, and the capture mode's sign-off alone,
# so neither is a layout input
LINE_CONSTRAINTS := $(filter-out constraints/rsd_line/boundary_% constraints/rsd_line/capture.sdc, \
	$(wildcard constraints/rsd_line/*.sdc))
LINE_NETLIST := $(LINE_BUILD)/synth/rsd_line.v
LINE_FLOORPLAN := $(LINE_BUILD)/floorplan/floorplan.tcl
# Scripts of the stock flow's stages; the views, pictures and reports have their own
LINE_FLOW_SCRIPTS := $(filter-out flow/rsd_line/abstract.tcl flow/rsd_line/timing_view.tcl flow/rsd_line/picture.tcl, \
	$(wildcard flow/rsd_line/*.tcl)) flow/rsd_line/config.mk
LINE_WORK := $(abspath $(LINE_BUILD))/flow
LINE_RESULTS := $(LINE_WORK)/results/ihp-sg13g2/rsd_line/base
LINE_PLACED := $(LINE_BUILD)/place/3_place.def
LINE_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
ORFS_LINE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/rsd_line/config.mk) WORK_HOME=$(LINE_WORK) \
	PROJECT_ROOT=$(CURDIR) LINE_BUILD=$(abspath $(LINE_BUILD)) $(ORFS_TOOLS) \
	-o $(LINE_RESULTS)/1_2_yosys.v -o $(LINE_RESULTS)/1_2_yosys.sdc

.PHONY: line line-synth line-floorplan line-place line-views line-early line-equiv line-floorplan-check \
	line-picture line-ci line-check-tests line-route line-picture-routed

line: line-synth line-floorplan line-place line-route line-views line-early line-floorplan-check line-picture \
	line-picture-routed line-equiv

# Synthesis
line-synth:
	$(call when_changed,$(LINE_BUILD)/synth.stamp,$(LINE_FILES) $(LINE_CONSTRAINTS) $(SYNTH_INPUTS), \
	  mkdir -p $(LINE_BUILD)/synth && \
	  printf '%s\n' $(LINE_FILES) > $(LINE_BUILD)/synth/files.f && \
	  $(SYNTH_CMD) rsd_line $(LINE_BUILD)/synth/files.f constraints/rsd_line/layout.sdc $(LINE_BUILD)/synth \
	    > $(LINE_BUILD)/synth/synth.log 2>&1 && \
	  grep -E '^(cells|registers|area|worst slack)' $(LINE_BUILD)/synth/results.rpt)

# Floorplan script
line-floorplan: line-synth
	$(call when_changed,$(LINE_BUILD)/floorplan.stamp,$(LINE_BUILD)/synth/results.rpt floorplan/rsd_line.py, \
	  $(PYTHON) floorplan/rsd_line.py --synth-report $(LINE_BUILD)/synth/results.rpt --out $(LINE_FLOORPLAN))

# Placement, global and detailed, with a database and a DEF of each stage
line-place: line-floorplan
	$(call when_changed,$(LINE_BUILD)/place.stamp,$(LINE_NETLIST) $(LINE_FLOORPLAN) $(LINE_CONSTRAINTS) $(LINE_FLOW_SCRIPTS) \
	    $(HOLD_ECO_INPUTS) constraints/rsd_line/capture.sdc, \
	  $(MAKE) --no-print-directory line-flow, $(RC_RULES) $(RC_SCALES) threads=$(THREADS))

.PHONY: line-flow
line-flow:
	rm -rf $(LINE_WORK) $(LINE_BUILD)/place
	mkdir -p $(LINE_RESULTS) $(LINE_BUILD)/place
	cp $(LINE_NETLIST) $(LINE_RESULTS)/1_2_yosys.v
	cp constraints/rsd_line/layout.sdc $(LINE_RESULTS)/1_2_yosys.sdc
	$(ORFS_LINE) place > $(LINE_BUILD)/place/flow.log 2>&1 || (tail -30 $(LINE_BUILD)/place/flow.log; exit 1)
	for odb in $(LINE_RESULTS)/[23]_*.odb; do \
	  stage=$$(basename $$odb .odb); \
	  STAGE_ODB=$$odb STAGE_DEF=$(LINE_BUILD)/place/$$stage.def $(PNR) -exit flow/rsd_line/write_def.tcl \
	    > $(LINE_BUILD)/place/$$stage.def.log 2>&1; \
	done
	PLACED_ODB=$(LINE_RESULTS)/3_place.odb PLACED_SDC=$(LINE_RESULTS)/3_place.sdc \
	PLACED_NETLIST=$(LINE_BUILD)/place/rsd_line.v SLOW_LIBS="$(LINE_SLOW_LIBS)" \
	  $(PNR) -exit flow/rsd_line/place_report.tcl > $(LINE_BUILD)/place/report.txt 2>&1
	grep -E '^(wns|tns) |^Design area' $(LINE_BUILD)/place/report.txt

# Clock tree, routing, fill and GDS, going on from the placed database
LINE_FINAL := $(LINE_BUILD)/final
LINE_ROUTED := $(LINE_FINAL)/6_final.def
line-route: line-place
	$(call when_changed,$(LINE_BUILD)/route.stamp,$(LINE_PLACED) $(LINE_FLOW_SCRIPTS) $(LINE_CONSTRAINTS) \
	    $(HOLD_ECO_INPUTS) constraints/rsd_line/capture.sdc, \
	  $(MAKE) --no-print-directory line-route-flow, $(RC_RULES) $(RC_SCALES) threads=$(THREADS))

.PHONY: line-route-flow
line-route-flow:
	rm -rf $(LINE_FINAL)
	mkdir -p $(LINE_FINAL)
	$(HOLD_ECO_ENV) HOLD_ECO_LEFS='$(LINE_LEFS)' \
	  $(ORFS_LINE) finish > $(LINE_FINAL)/flow.log 2>&1 || (tail -30 $(LINE_FINAL)/flow.log; exit 1)
	cp $(LINE_RESULTS)/6_final.def $(LINE_RESULTS)/6_final.v $(LINE_RESULTS)/6_final.gds $(LINE_RESULTS)/6_final.sdc $(LINE_FINAL)/
	grep -E 'overflow|violations|WNS|TNS' $(LINE_LOGS)/5_*.log | tail -12
	$(call hold_cells,$(LINE_LOGS)) | tee $(LINE_FINAL)/hold_cells.txt

# Partition views for the top, from the routed database: the abstract and one timing view a
# corner, each corner in a session of its own. The constraints are the final ones without
# set_driving_cell, which names the slow library and would count a driver into every arc.
LINE_VIEWS := $(LINE_BUILD)/views
LINE_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
LINE_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
LINE_VIEW_SCRIPTS := flow/rsd_line/abstract.tcl flow/rsd_line/timing_view.tcl flow/views/extract.tcl

# Parasitics as sign-off extracts them
# The kit's rule file is nominal. Each corner scales its capacitance by the spread of the kit's
# minimum and maximum rule sets and keeps the resistance, as sign-off does. The extraction runs in
# OpenROAD on the routed DEF: the layout tool's own gave about 5% more wire capacitance, and its
# database holds a tenth of the technology LEF's cut resistances.
RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SCALES := slow 1.12 typ 1 fast 0.88
EXTRACT = VIEW_RULES=$(RC_RULES) VIEW_C_SCALES="$(RC_SCALES)" $(OPENROAD) -no_init -threads 1 -exit flow/views/extract.tcl

# Hold ECO after detailed routing, which extracts each pass with the same command
# The stock flow reruns its stages from placement only, so these are inputs of the placement stamps
# as well as the routing stamps.
HOLD_ECO_INPUTS := flow/eco/hold_eco.tcl flow/views/extract.tcl
HOLD_ECO_ENV = HOLD_ECO_EXTRACT='$(EXTRACT)'

# Hold cells of each repair, from the stage logs
define hold_cells
	grep -HE 'RSZ-0032|RSZ-0132|^hold eco: [0-9]+ cells' $(1)/4_1_cts.log $(1)/5_1_grt.log $(1)/5_2_route.log
endef

define line_timing_view
	FINAL_ODB=$(LINE_RESULTS)/6_final.odb VIEW_SPEF=$(LINE_VIEWS)/rsd_line_$(1).spef VIEW_SDC=$(LINE_VIEWS)/rsd_line.sdc \
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_LIB=$(LINE_VIEWS)/rsd_line_$(1).lib \
	  $(PNR) -exit flow/rsd_line/timing_view.tcl > $(LINE_VIEWS)/$(1).log 2>&1 || (tail -20 $(LINE_VIEWS)/$(1).log; exit 1)
endef

line-views: line-route
	$(call when_changed,$(LINE_BUILD)/views.stamp,$(LINE_ROUTED) $(LINE_VIEW_SCRIPTS), \
	  $(MAKE) --no-print-directory line-views-flow, $(RC_RULES) $(RC_SCALES))

.PHONY: line-views-flow
line-views-flow:
	rm -rf $(LINE_VIEWS)
	mkdir -p $(LINE_VIEWS)
	grep -v '^set_driving_cell' $(LINE_RESULTS)/6_final.sdc > $(LINE_VIEWS)/rsd_line.sdc
	FINAL_ODB=$(LINE_RESULTS)/6_final.odb VIEW_LEF=$(LINE_VIEWS)/rsd_line.lef \
	  $(PNR) -exit flow/rsd_line/abstract.tcl > $(LINE_VIEWS)/abstract.log 2>&1 || (tail -20 $(LINE_VIEWS)/abstract.log; exit 1)
	cp $(LINE_FINAL)/6_final.gds $(LINE_VIEWS)/rsd_line.gds
	VIEW_LEFS="$(LINE_LEFS)" FINAL_DEF=$(LINE_ROUTED) VIEW_SPEF_PREFIX=$(LINE_VIEWS)/rsd_line \
	  $(EXTRACT) > $(LINE_VIEWS)/extract.log 2>&1 || (tail -20 $(LINE_VIEWS)/extract.log; exit 1)
	grep '^views:' $(LINE_VIEWS)/extract.log
	$(call line_timing_view,slow,$(LINE_SLOW_LIBS))
	$(call line_timing_view,typ,$(LINE_TYP_LIBS))
	$(call line_timing_view,fast,$(LINE_FAST_LIBS))
	ls -l $(LINE_VIEWS)/rsd_line.lef $(LINE_VIEWS)/rsd_line_*.lib

# Flow checks: constraints, check_setup, supplies and placement
LINE_LOGS := $(LINE_WORK)/logs/ihp-sg13g2/rsd_line/base
line-ci: line-place
	$(PYTHON) flow/rsd_line/check_flow.py --synth-log $(LINE_LOGS)/1_synth.log \
	  --floorplan-log $(LINE_LOGS)/2_1_floorplan.log --pdn-log $(LINE_LOGS)/2_4_floorplan_pdn.log \
	  --place-log $(LINE_LOGS)/3_3_place_gp.log --detail-log $(LINE_LOGS)/3_5_place_dp.log
	$(MAKE) --no-print-directory line-equiv

# Early sign-off of the placed design
line-early: line-place
	$(call when_changed,$(LINE_BUILD)/early.stamp,$(LINE_PLACED) signoff/rsd_line.toml signoff/rsd_line.limits.toml \
	    $(LINE_JSON) $(LINE_CONSTRAINTS) constraints/rsd_line/capture.sdc, \
	  signoff run signoff/rsd_line.toml --early $(LINE_PLACED) --out $(LINE_BUILD)/early | tail -20)

# Equivalence of the placed netlist with the RTL
line-equiv: line-place
	$(call when_changed,$(LINE_BUILD)/equiv.stamp,$(LINE_BUILD)/place/rsd_line.v $(LINE_FILES) $(EQUIV_INPUTS), \
	  THREADS=$(THREADS) $(EQUIV_CMD) rsd_line $(LINE_BUILD)/equiv $(LINE_BUILD)/place/rsd_line.v \
	    $(LINE_BUILD)/synth/files.f $(LINE_BUILD)/synth/stages $(LINE_SLOW_LIBS))

# Floorplan and scan targets on the placed design
line-floorplan-check: line-place
	$(PYTHON) flow/rsd_line/check_floorplan.py --def $(LINE_PLACED)

# Layout picture, at so many um a pixel that the PNG stays under 300 KB
LINE_PICTURE_RESOLUTION := 3.6
LINE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_KIT)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
line-picture: line-place
	$(call when_changed,$(LINE_BUILD)/picture.stamp,$(LINE_PLACED) flow/rsd_line/picture.tcl, \
	  mkdir -p runs && \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LINE_LEFS)" PICTURE_DEF=$(LINE_PLACED) \
	    PICTURE_RESOLUTION=$(LINE_PICTURE_RESOLUTION) PICTURE_PNG=runs/rsd_line_placed.png \
	    $(OPENROAD) -exit flow/rsd_line/picture.tcl > $(LINE_BUILD)/picture.log 2>&1 && \
	  ls -l runs/rsd_line_placed.png, $(LINE_PICTURE_RESOLUTION))

# Picture of the routed partition, supply layers hidden
line-picture-routed: line-route
	$(call when_changed,$(LINE_BUILD)/picture_routed.stamp,$(LINE_ROUTED) flow/rsd_top/picture.tcl, \
	  mkdir -p runs && \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LINE_LEFS)" PICTURE_DEF=$(LINE_ROUTED) \
	    PICTURE_RESOLUTION=$(LINE_PICTURE_RESOLUTION) PICTURE_HIDE="TopVia1 TopMetal1 TopVia2 TopMetal2" \
	    PICTURE_PNG=runs/rsd_line_routed.png $(OPENROAD) -exit flow/rsd_top/picture.tcl > $(LINE_BUILD)/picture_routed.log 2>&1 && \
	  ls -l runs/rsd_line_routed.png)

# Each own check fails on its bad inputs
line-check-tests:
	$(PYTHON) flow/rsd_line/test_checks.py

-include flow/rsd_top/top.mk
-include flow/eco/eco.mk
-include flow/views/views.mk
-include tests/gate/gate.mk
-include flow/flat/flat.mk
-include flow/flat/sdf.mk
-include flow/capture/capture.mk
-include flow/grid/grid.mk
-include flow/grid/shift.mk
-include flow/antenna/antenna.mk
-include flow/mutants/mutants.mk
-include flow/gating/gating.mk
-include flow/reports/module_sizes.mk
-include flow/reports/recovery.mk
-include flow/fill/fill.mk
-include signoff.mk
-include ci.mk
