# Sign-off of every level

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff
REPORTS := $(BUILD)/reports

.PHONY: signoff signoff-line signoff-top signoff-scripts signoff-check-tests clock-gating top-tm2-final

# Own scripts that read sign-off's results, and those that read only the layouts
SIGNOFF_SCRIPTS := gate flat-timing grid shift-power views views-readback worst-paths fill-timing density-windows
SIGNOFF_TESTS := gate-check-tests flat-check-tests grid-check-tests shift-power-check-tests views-check-tests \
	density-windows-check-tests
LAYOUT_CHECKS := top-tm2-final top-floorplan-check line-floorplan-check clock-gating antenna-deck antenna-ports \
	capture-check fill-check activ-density
LAYOUT_TESTS := line-check-tests top-check-tests antenna-check-tests antenna-ports-check-tests capture-check-tests \
	fill-check-tests activ-density-check-tests hold-eco-check-tests

# Every level from its sources to GDS, the sign-off command at each, then the own scripts.
# Each step runs even when an earlier one fails, and the target fails at the end if any did.
# The partition's sign-off runs while the top is laid out and filled, and the checks that read
# only the layouts run beside the top's sign-off. Each side waits for the layouts that it reads,
# so that no stage is built twice at once.
signoff:
	@mkdir -p $(REPORTS)
	@failed=""; \
	echo "signoff: line-fill"; \
	$(MAKE) --no-print-directory line-fill || failed="$$failed line-fill"; \
	echo "signoff: views-gds, beside signoff-line"; \
	$(MAKE) --no-print-directory views-gds > $(REPORTS)/signoff_layouts.log 2>&1 & layouts=$$!; \
	$(MAKE) --no-print-directory signoff-line || failed="$$failed signoff-line"; \
	wait $$layouts || failed="$$failed views-gds"; \
	cat $(REPORTS)/signoff_layouts.log; \
	echo "signoff: layout checks, beside signoff-top"; \
	( status=""; \
	  for step in $(LAYOUT_CHECKS) $(LAYOUT_TESTS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step || status="$$status $$step"; \
	  done; \
	  echo "$$status" > $(REPORTS)/signoff_layout_checks.failed ) > $(REPORTS)/signoff_layout_checks.log 2>&1 & checks=$$!; \
	for step in signoff-top $(SIGNOFF_SCRIPTS) $(SIGNOFF_TESTS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$checks; \
	cat $(REPORTS)/signoff_layout_checks.log; \
	failed="$$failed $$(cat $(REPORTS)/signoff_layout_checks.failed 2>/dev/null || echo layout-checks)"; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# The partition, whole, then the top on the partition's views
signoff-line: line-fill
	signoff run signoff/rsd_line.toml -j $(SIGNOFF_JOBS)

signoff-top: top-fill
	signoff run signoff/rsd_top.toml -j $(SIGNOFF_JOBS)

# What the command does not measure
signoff-scripts: top-route
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS) $(LAYOUT_CHECKS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: scripts failed:$$failed"; exit 1; fi

# Each own script fails on its bad inputs
signoff-check-tests: $(LAYOUT_TESTS) $(SIGNOFF_TESTS)

# Wide TopMetal2 spacing on the routed top, straps, rings and headers included
top-tm2-final: top-route
	$(PYTHON) flow/rsd_top/check_tm2_spacing.py $(TOP_ROUTED)

# Share of the flops behind a clock gate, at each level
clock-gating: line-route top-route
	@mkdir -p $(REPORTS)
	REPORT_ODB=$(LINE_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/clock_gating_rsd_line.txt \
	  $(PNR) -exit flow/reports/clock_gating.tcl > $(REPORTS)/clock_gating_rsd_line.log 2>&1 \
	  || (tail -5 $(REPORTS)/clock_gating_rsd_line.log; exit 1)
	REPORT_ODB=$(TOP_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/clock_gating_rsd_top.txt \
	  $(PNR) -exit flow/reports/clock_gating.tcl > $(REPORTS)/clock_gating_rsd_top.log 2>&1 \
	  || (tail -5 $(REPORTS)/clock_gating_rsd_top.log; exit 1)
	grep -h 'clock gating:' $(REPORTS)/clock_gating_rsd_line.log $(REPORTS)/clock_gating_rsd_top.log

# Worst setup and hold endpoints of both levels' sign-off runs, for runs/worst_paths.rst
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(REPORTS)
	$(PYTHON) flow/reports/worst_paths.py --level rsd_line=$(SIGNOFF_OUT)/rsd_line --level rsd_top=$(SIGNOFF_OUT)/rsd_top \
	  --out $(REPORTS)/worst_paths.rst
