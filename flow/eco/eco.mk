# Hold ECO checks

# The ECO fails when endpoints stay below its margin after its last pass
HOLD_ECO_TEST := $(LINE_BUILD)/hold_eco_test
hold-eco-check-tests: line-route
	rm -rf $(HOLD_ECO_TEST)
	mkdir -p $(HOLD_ECO_TEST)
	$(call expect_fault,$(HOLD_ECO_TEST)/unreachable.log,endpoints still below, \
	  env $$(cat tests/cases/hold_eco_unreachable.env) $(HOLD_ECO_ENV) HOLD_ECO_LEFS='$(LINE_LEFS)' \
	    HOLD_ECO_CAPTURE_SDC=constraints/rsd_line/capture.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIB_FILES="$(LINE_SLOW_LIBS)" FAST_LIB_FILES="$(LINE_FAST_LIBS)" \
	    ROUTED_ODB=$(LINE_RESULTS)/5_2_route.odb ROUTED_SDC=$(LINE_RESULTS)/5_1_grt.sdc \
	    RESULTS_DIR=$(HOLD_ECO_TEST)/results REPORTS_DIR=$(HOLD_ECO_TEST)/reports \
	    $(PNR) -threads $(THREADS) -exit flow/eco/hold_eco_test.tcl)
	@echo "hold eco: failed on an unreachable margin, as it must"

.PHONY: hold-eco-check-tests
