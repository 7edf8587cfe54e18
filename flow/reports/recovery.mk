# Power, cells and hold repair of a build

RECOVERY_BUILD ?= $(BUILD)/recovery
RECOVERY_LINE ?= u_line0

.PHONY: recovery recovery-power recovery-cells recovery-hold recovery-summary

recovery: recovery-power recovery-cells recovery-hold
	$(MAKE) --no-print-directory recovery-summary

# Workload power per instance, in grid sessions of one partition and of the top
recovery-power: grid-workload $(GRID_BUILD)/energies.txt
	@test -f $(GRID_LINE_ODB) || (echo "recovery: no partition database $(GRID_LINE_ODB)"; exit 1)
	@test -f $(GRID_BUILD)/top/blocks.txt || (echo "recovery: no partition powers in $(GRID_BUILD)/top, run make grid-top first"; exit 1)
	rm -rf $(RECOVERY_BUILD)/power && mkdir -p $(RECOVERY_BUILD)/power/line $(RECOVERY_BUILD)/power/top
	grep -v '^set_driving_cell' $(GRID_LINE_SDC) > $(RECOVERY_BUILD)/power/line.sdc
	grep -v '^set_driving_cell' $(GRID_TOP_SDC) > $(RECOVERY_BUILD)/power/top.sdc
	@echo "recovery: partition power, activity of $(RECOVERY_LINE)"
	$(subst flow/grid/grid.tcl,flow/reports/power_classes.tcl,$(call grid_session,$(RECOVERY_BUILD)/power/line,$(LINE_TYP_LIBS),$(LINE_FAST_LIBS),$(GRID_LINE_ODB),$(RECOVERY_BUILD)/power/line.sdc,$(GRID_LINE_SPEF),$(GRID_BUILD)/workload/$(RECOVERY_LINE).txt,rsd_tb.dut.$(RECOVERY_LINE),,))
	@echo "recovery: top power"
	$(subst flow/grid/grid.tcl,flow/reports/power_classes.tcl,$(call grid_session,$(RECOVERY_BUILD)/power/top,$(GRID_TOP_TYP_LIBS),$(GRID_TOP_FAST_LIBS),$(GRID_TOP_ODB),$(RECOVERY_BUILD)/power/top.sdc,$(GRID_TOP_SPEF),$(GRID_BUILD)/workload/top.txt,rsd_tb.dut,$(GRID_BUILD)/top/,$(GRID_BUILD)/top/blocks.txt))
	grep -h 'power classes' $(RECOVERY_BUILD)/power/line/grid.log $(RECOVERY_BUILD)/power/top/grid.log

# Hold at the fast corner on three parasitics: the global route's estimate the repair took, the
# layout tool's own extraction the top's ECO took, and sign-off's fast SPEF
RECOVERY_SLACK_LIMIT ?= 0.3
RECOVERY_LINE_FAST_LIBS = $(LINE_FAST_LIBS)
RECOVERY_TOP_FAST_LIBS = $(GRID_TOP_FAST_LIBS)
define hold_session
	RECOVERY_THREADS=$(THREADS) RECOVERY_LIBS="$(1)" RECOVERY_ODB=$(2) RECOVERY_SDC=$(3) RECOVERY_PARASITICS=$(4) \
	RECOVERY_SLACK_LIMIT=$(RECOVERY_SLACK_LIMIT) RECOVERY_OUT=$(5).tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GRID_LAYOUT) flow/reports/hold_endpoints.tcl > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
	grep -h '^hold endpoints' $(5).log
endef

recovery-hold:
	@test -f $(BUILD)/signoff/rsd_line/parasitics/fast_1p32V_m40C.spef || (echo "recovery: no sign-off SPEF of rsd_line"; exit 1)
	@test -f $(BUILD)/signoff/rsd_top/parasitics/fast_1p32V_m40C.spef || (echo "recovery: no sign-off SPEF of rsd_top"; exit 1)
	rm -rf $(RECOVERY_BUILD)/hold && mkdir -p $(RECOVERY_BUILD)/hold
	$(call hold_session,$(RECOVERY_LINE_FAST_LIBS),$(LINE_RESULTS)/5_1_grt.odb,constraints/rsd_line/layout.sdc,global_route,$(RECOVERY_BUILD)/hold/line_grt_estimate)
	$(call hold_session,$(RECOVERY_LINE_FAST_LIBS),$(LINE_RESULTS)/6_final.odb,constraints/rsd_line/layout.sdc,extract,$(RECOVERY_BUILD)/hold/line_final_extract)
	$(call hold_session,$(RECOVERY_LINE_FAST_LIBS),$(LINE_RESULTS)/6_final.odb,constraints/rsd_line/layout.sdc,$(BUILD)/signoff/rsd_line/parasitics/fast_1p32V_m40C.spef,$(RECOVERY_BUILD)/hold/line_final_signoff)
	$(call hold_session,$(RECOVERY_TOP_FAST_LIBS),$(TOP_RESULTS)/5_1_grt.odb,constraints/rsd_top/layout.sdc,global_route,$(RECOVERY_BUILD)/hold/top_grt_estimate)
	$(call hold_session,$(RECOVERY_TOP_FAST_LIBS),$(TOP_RESULTS)/6_final.odb,constraints/rsd_top/layout.sdc,extract,$(RECOVERY_BUILD)/hold/top_final_extract)
	$(call hold_session,$(RECOVERY_TOP_FAST_LIBS),$(TOP_RESULTS)/6_final.odb,constraints/rsd_top/layout.sdc,$(BUILD)/signoff/rsd_top/parasitics/fast_1p32V_m40C.spef,$(RECOVERY_BUILD)/hold/top_final_signoff)

# Instances of the stages that bound each repair: the clock tree's, the global route's and the top's ECO
RECOVERY_STAGES := 4_cts 5_1_grt 6_final
recovery-cells:
	rm -rf $(RECOVERY_BUILD)/cells && mkdir -p $(RECOVERY_BUILD)/cells
	for stage in $(RECOVERY_STAGES); do \
	  for level in line top; do \
	    results=$$( [ $$level = line ] && echo $(LINE_RESULTS) || echo $(TOP_RESULTS) ); \
	    test -f $$results/$$stage.odb || { echo "recovery: no $$results/$$stage.odb"; exit 1; }; \
	    RECOVERY_ODB=$$results/$$stage.odb RECOVERY_OUT=$(RECOVERY_BUILD)/cells/$${level}_$$stage.tsv \
	      $(GRID_LAYOUT) flow/reports/instances.tcl > $(RECOVERY_BUILD)/cells/$${level}_$$stage.log 2>&1 \
	      || { tail -20 $(RECOVERY_BUILD)/cells/$${level}_$$stage.log; exit 1; }; \
	    grep -h '^instances' $(RECOVERY_BUILD)/cells/$${level}_$$stage.log; \
	  done; \
	done

# Classes, units, repairs and the ECO's cells in one summary
recovery-summary:
	$(PYTHON) flow/reports/recovery.py --line-def $(LINE_RESULTS)/6_final.def --top-def $(TOP_RESULTS)/6_final.def \
	  --cells $(RECOVERY_BUILD)/cells --power $(RECOVERY_BUILD)/power --hold $(RECOVERY_BUILD)/hold \
	  --signoff $(BUILD)/signoff --out $(RECOVERY_BUILD)/recovery.json

# Power change from an earlier build's layouts, per class and mechanism
# ATTRIBUTION_BEFORE and ATTRIBUTION_AFTER are build folders with routed partition and top, the
# partition's views and the top's grid sources. Both are powered by this build's workload.
ATTRIBUTION_BUILD ?= $(BUILD)/attribution
ATTRIBUTION_AFTER ?= $(BUILD)
ATTRIBUTION_LINE_SLEWS ?= $(ATTRIBUTION_BUILD)/before/line/slews.txt
attribution_line = $(1)/rsd_line/flow/results/ihp-sg13g2/rsd_line/base
attribution_top = $(1)/rsd_top/flow/results/ihp-sg13g2/rsd_top/base

# Layout session of one build and level, as $(call attribution_session,BUILD,LEVEL,OUT,SLEWS,INPUTS)
define attribution_session
	mkdir -p $(3)
	grep -v '^set_driving_cell' $(call attribution_$(2),$(1))/6_final.sdc > $(3)/level.sdc
	ATTRIBUTION_SLEWS=$(4) ATTRIBUTION_INPUTS=$(5) \
	$(subst flow/grid/grid.tcl,flow/reports/power_attribution.tcl,$(if $(filter line,$(2)), \
	  $(call grid_session,$(3),$(LINE_TYP_LIBS),$(LINE_FAST_LIBS),$(call attribution_line,$(1))/6_final.odb,$(3)/level.sdc,$(call attribution_line,$(1))/6_final.spef,$(GRID_BUILD)/workload/$(RECOVERY_LINE).txt,rsd_tb.dut.$(RECOVERY_LINE),,), \
	  $(call grid_session,$(3),$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(1)/rsd_line/views/rsd_line_typ.lib,$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $(1)/rsd_line/views/rsd_line_fast.lib,$(call attribution_top,$(1))/6_final.odb,$(3)/level.sdc,$(call attribution_top,$(1))/6_final.spef,$(GRID_BUILD)/workload/top.txt,rsd_tb.dut,$(1)/grid/top/,$(1)/grid/top/blocks.txt)))
	grep -h '^power attribution' $(3)/grid.log
endef

.PHONY: power-attribution power-attribution-check-tests
power-attribution: grid-workload $(GRID_BUILD)/energies.txt
	@test -n "$(ATTRIBUTION_BEFORE)" || (echo "power attribution: name the earlier build as ATTRIBUTION_BEFORE=FOLDER"; exit 1)
	@for build in $(ATTRIBUTION_BEFORE) $(ATTRIBUTION_AFTER); do \
	  for file in $(call attribution_line,$$build)/6_final.odb $(call attribution_line,$$build)/6_final.spef \
	      $(call attribution_top,$$build)/6_final.odb $(call attribution_top,$$build)/6_final.spef \
	      $$build/rsd_line/views/rsd_line_typ.lib $$build/grid/top/blocks.txt; do \
	    test -f $$file || { echo "power attribution: no $$file"; exit 1; }; \
	  done; \
	done
	rm -rf $(ATTRIBUTION_BUILD) && mkdir -p $(ATTRIBUTION_BUILD)
	@echo "power attribution: earlier layouts from $(ATTRIBUTION_BEFORE)"
	$(call attribution_session,$(ATTRIBUTION_BEFORE),line,$(ATTRIBUTION_BUILD)/before/line,,all)
	$(call attribution_session,$(ATTRIBUTION_BEFORE),top,$(ATTRIBUTION_BUILD)/before/top,,registers)
	@echo "power attribution: later layouts from $(ATTRIBUTION_AFTER), with the earlier slews"
	$(call attribution_session,$(ATTRIBUTION_AFTER),line,$(ATTRIBUTION_BUILD)/after/line,$(ATTRIBUTION_LINE_SLEWS),all)
	$(call attribution_session,$(ATTRIBUTION_AFTER),top,$(ATTRIBUTION_BUILD)/after/top,$(ATTRIBUTION_BUILD)/before/top/slews.txt,registers)
	$(PYTHON) flow/reports/power_attribution.py --before $(ATTRIBUTION_BUILD)/before --after $(ATTRIBUTION_BUILD)/after \
	  --partitions $(words $(GRID_LINES)) --supply $(GRID_SUPPLY) --out $(ATTRIBUTION_BUILD)/attribution.json

# The later partition's session fails on slews that give no register's clock pin
power-attribution-check-tests: grid-workload $(GRID_BUILD)/energies.txt
	rm -rf $(ATTRIBUTION_BUILD)/check_tests && mkdir -p $(ATTRIBUTION_BUILD)/check_tests
	if $(MAKE) --no-print-directory power-attribution-check-session > $(ATTRIBUTION_BUILD)/check_tests/session.log 2>&1; then \
	  echo "power attribution: the session passed slews without the registers' clock pins"; exit 1; fi
	grep -m1 -E 'power attribution: register clock pin .* has no slew in tests/cases/attribution_slews_no_clock.txt' \
	  $(ATTRIBUTION_BUILD)/check_tests/line/grid.log
	@echo "power attribution: the bad input failed, as it must"

.PHONY: power-attribution-check-session
power-attribution-check-session:
	$(call attribution_session,$(ATTRIBUTION_AFTER),line,$(ATTRIBUTION_BUILD)/check_tests/line,tests/cases/attribution_slews_no_clock.txt,all)
