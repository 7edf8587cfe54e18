# Power grid report

include tools/grid.mk

GRID_BUILD ?= $(BUILD)/grid
GRID_THREADS ?= 2
GRID_SPICE ?= ngspice
GRID_SUPPLY := 1.2
GRID_TAP_SIZE := 30
GRID_LINES := u_line0 u_line1 u_line2 u_line3
GRID_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Layouts: the routed databases where they exist, else the placed ones
GRID_LINE_STAGE ?= $(if $(wildcard $(LINE_RESULTS)/6_final.odb),6_final,3_place)
GRID_LINE_ODB ?= $(LINE_RESULTS)/$(GRID_LINE_STAGE).odb
GRID_LINE_SDC ?= $(LINE_RESULTS)/$(GRID_LINE_STAGE).sdc
GRID_LINE_SPEF ?= $(wildcard $(LINE_RESULTS)/$(GRID_LINE_STAGE).spef)
GRID_TOP_STAGE ?= $(if $(wildcard $(TOP_RESULTS)/6_final.odb),6_final,3_place)
GRID_TOP_ODB ?= $(TOP_RESULTS)/$(GRID_TOP_STAGE).odb
GRID_TOP_SDC ?= $(TOP_RESULTS)/$(GRID_TOP_STAGE).sdc
GRID_TOP_SPEF ?= $(wildcard $(TOP_RESULTS)/$(GRID_TOP_STAGE).spef)

# Typical corner, at which the workload's power is taken
GRID_LINE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
GRID_TOP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(PARTITION_VIEWS)/rsd_line_typ.lib

GRID_REPORT = $(PYTHON) flow/grid/ir.py report --lef $(GRID_TECH_LEF) --supply $(GRID_SUPPLY) \
	--spice "$(GRID_SPICE)" --threads $(GRID_THREADS) --signoff signoff/rsd_top.toml \
	$(foreach line,$(GRID_LINES),--line $(line)=$(GRID_BUILD)/$(line)) --top $(GRID_BUILD)/top

.PHONY: grid grid-workload grid-line grid-top grid-check-tests

# Peak workload and its activity
GRID_BENCH_FILES = $(TOP_ALL_FILES) $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["bench"]["files"]))')
grid-workload:
	$(call when_changed,$(GRID_BUILD)/workload.stamp,$(GRID_BENCH_FILES) tb/bench.f flow/grid/activity.py tools/grid.mk, \
	  rm -rf $(GRID_BUILD)/workload; mkdir -p $(GRID_BUILD)/workload; \
	  echo "grid: workload run"; \
	  $(GRID_SIM) $(GRID_BUILD)/workload/workload.vcd > $(GRID_BUILD)/workload/workload.log 2>&1 \
	    || { tail -20 $(GRID_BUILD)/workload/workload.log; exit 1; }; \
	  grep -E '^FIGURE|^BENCH' $(GRID_BUILD)/workload/workload.log; \
	  $(PYTHON) flow/grid/activity.py --vcd $(GRID_BUILD)/workload/workload.vcd --log $(GRID_BUILD)/workload/workload.log \
	    --scope rsd_tb.dut=$(GRID_BUILD)/workload/top.txt $(foreach line,$(GRID_LINES),--skip $(line)) \
	    $(foreach line,$(GRID_LINES),--scope rsd_tb.dut.$(line)=$(GRID_BUILD)/workload/$(line).txt))

# Power and supply network of the partition, once with each instance's own activity
grid-line: grid-workload
	@test -f $(GRID_LINE_ODB) || (echo "grid: no partition database $(GRID_LINE_ODB)"; exit 1)
	mkdir -p $(GRID_BUILD)
	grep -v '^set_driving_cell' $(GRID_LINE_SDC) > $(GRID_BUILD)/line.sdc
	for line in $(GRID_LINES); do \
	  echo "grid: partition $$line from $(GRID_LINE_ODB)"; \
	  rm -rf $(GRID_BUILD)/$$line && mkdir -p $(GRID_BUILD)/$$line; \
	  GRID_OUT=$(GRID_BUILD)/$$line GRID_THREADS=$(GRID_THREADS) GRID_LIBS="$(GRID_LINE_LIBS)" \
	  GRID_ODB=$(GRID_LINE_ODB) GRID_SDC=$(GRID_BUILD)/line.sdc GRID_SPEF="$(GRID_LINE_SPEF)" \
	  GRID_TECH_LEF=$(GRID_TECH_LEF) GRID_ACTIVITY=$(GRID_BUILD)/workload/$$line.txt GRID_SUPPLY=$(GRID_SUPPLY) \
	  GRID_SOURCES_VDD=FULL GRID_SOURCES_VSS=FULL \
	    $(GRID_LAYOUT) flow/grid/grid.tcl > $(GRID_BUILD)/$$line/grid.log 2>&1 \
	    || { tail -20 $(GRID_BUILD)/$$line/grid.log; exit 1; }; \
	  grep -E '^grid: .*(activities|registers)' $(GRID_BUILD)/$$line/grid.log; \
	done

# Power and supply network of the top, fed at the taps, with each partition's own power
grid-top: grid-line
	@test -f $(GRID_TOP_ODB) || (echo "grid: no top database $(GRID_TOP_ODB)"; exit 1)
	rm -rf $(GRID_BUILD)/top && mkdir -p $(GRID_BUILD)/top
	grep -v '^set_driving_cell' $(GRID_TOP_SDC) > $(GRID_BUILD)/top/top.sdc
	$(PYTHON) flow/grid/ir.py sources --signoff signoff/rsd_top.toml --size $(GRID_TAP_SIZE) --supply $(GRID_SUPPLY) \
	  --out $(GRID_BUILD)/top
	$(PYTHON) flow/grid/ir.py blocks $(foreach line,$(GRID_LINES),--line $(line)=$(GRID_BUILD)/$(line)) \
	  --out $(GRID_BUILD)/top/blocks.txt
	@echo "grid: top from $(GRID_TOP_ODB)"
	GRID_OUT=$(GRID_BUILD)/top GRID_THREADS=$(GRID_THREADS) GRID_LIBS="$(GRID_TOP_LIBS)" \
	GRID_ODB=$(GRID_TOP_ODB) GRID_SDC=$(GRID_BUILD)/top/top.sdc GRID_SPEF="$(GRID_TOP_SPEF)" \
	GRID_TECH_LEF=$(GRID_TECH_LEF) GRID_ACTIVITY=$(GRID_BUILD)/workload/top.txt GRID_SUPPLY=$(GRID_SUPPLY) \
	GRID_SOURCES_VDD=$(GRID_BUILD)/top/VDD.vsrc GRID_SOURCES_VSS=$(GRID_BUILD)/top/VSS.vsrc \
	GRID_BLOCK_POWER=$(GRID_BUILD)/top/blocks.txt \
	  $(GRID_LAYOUT) flow/grid/grid.tcl > $(GRID_BUILD)/top/grid.log 2>&1 || { tail -20 $(GRID_BUILD)/top/grid.log; exit 1; }
	grep -E '^grid: .*(activities|registers)' $(GRID_BUILD)/top/grid.log

# Drop, current density and tap currents against their limits
grid: grid-top
	$(GRID_REPORT) --out $(GRID_BUILD)/report > $(GRID_BUILD)/report.log 2>&1 || { cat $(GRID_BUILD)/report.log; exit 1; }
	cat $(GRID_BUILD)/report/grid.rpt

# The check fails on three times the workload's current and on a strap too narrow for its current
grid-check-tests: grid-top
	mkdir -p $(GRID_BUILD)/check_tests
	if $(GRID_REPORT) --scale 3 --out $(GRID_BUILD)/check_tests/scaled > $(GRID_BUILD)/check_tests/scaled.log 2>&1; then \
	  echo "grid: the check passed three times the workload's current"; exit 1; fi
	grep -m1 -E 'FAULT top, own cells and macros V(DD|SS) drop' $(GRID_BUILD)/check_tests/scaled.log
	if $(PYTHON) flow/grid/ir.py report --lef $(GRID_TECH_LEF) --spice "$(GRID_SPICE)" \
	    --line narrow=tests/cases/grid_narrow_strap --out $(GRID_BUILD)/check_tests/narrow \
	    > $(GRID_BUILD)/check_tests/narrow.log 2>&1; then \
	  echo "grid: the check passed a strap too narrow for its current"; exit 1; fi
	grep -m1 -E 'FAULT partition VDD strap Metal1' $(GRID_BUILD)/check_tests/narrow.log
	@echo "grid: both bad inputs failed, as they must"
