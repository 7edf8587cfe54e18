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
