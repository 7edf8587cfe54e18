# ---------------------------------------------------------------------------
# SRAM capture registers
# ---------------------------------------------------------------------------

CAPTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(SRAM_KIT)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
# A register within 150 um of its pin keeps the read net well under the pin's 64 fF limit
CAPTURE_DISTANCE := 150
CAPTURE_CHECK = $(PYTHON) flow/capture/check_capture.py $(foreach lef,$(CAPTURE_LEFS),--lef $(lef)) \
	--max-distance $(CAPTURE_DISTANCE)

.PHONY: capture-check capture-check-tests

# Every read data pin drives its register directly, at both routed levels
capture-check: line-route top-route
	$(CAPTURE_CHECK) --def $(LINE_ROUTED)
	$(CAPTURE_CHECK) --def $(TOP_ROUTED)

# The check passes its good case and fails each bad one with its own fault
capture-check-tests:
	mkdir -p $(BUILD)/capture
	$(CAPTURE_CHECK) --def tests/cases/capture_good.def > $(BUILD)/capture/good.log
	$(call expect_fault,$(BUILD)/capture/max_cap.log,maximum-capacitance buffer max_cap8670, \
	  $(CAPTURE_CHECK) --def tests/cases/capture_max_cap.def)
	$(call expect_fault,$(BUILD)/capture/far.log,lies 414.0 um from the pin, \
	  $(CAPTURE_CHECK) --def tests/cases/capture_far.def)
	$(call expect_fault,$(BUILD)/capture/no_register.log,reaches no register, \
	  $(CAPTURE_CHECK) --def tests/cases/capture_no_register.def)
	$(call expect_fault,$(BUILD)/capture/no_lef.log,no LEF for RM_IHPSG13_1P_512x64_c2_bm_bist, \
	  $(PYTHON) flow/capture/check_capture.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --def tests/cases/capture_good.def)
	@echo "capture: all four bad inputs failed, as they must"
