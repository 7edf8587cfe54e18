# Power, cells and hold repair of a build

RECOVERY_BUILD ?= $(BUILD)/recovery
RECOVERY_LINE ?= u_line0

.PHONY: recovery recovery-power recovery-cells recovery-hold recovery-record

recovery: recovery-power recovery-cells recovery-hold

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
