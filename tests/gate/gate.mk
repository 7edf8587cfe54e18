# Gate-level simulation checks

GATE_BUILD ?= $(BUILD)/gate
GATE_SIM ?= tools/gate_sim.sh
GATE_THREADS ?= 2
GATE_TIMEOUT ?= 600

# Netlists: the routed ones, or with GATE_STAGE=place the placed ones. The placed top
# netlist is written from the top's placed database.
GATE_STAGE ?= final
GATE_TOP_PLACED_ODB ?= $(BUILD)/rsd_top/flow/results/ihp-sg13g2/rsd_top/base/3_place.odb
ifeq ($(GATE_STAGE),place)
GATE_LINE_NETLIST ?= $(BUILD)/rsd_line/place/rsd_line.v
GATE_TOP_NETLIST ?= $(GATE_BUILD)/place/rsd_top.v
GATE_TOP_INPUT = $(GATE_TOP_NETLIST)
else
GATE_LINE_NETLIST ?= $(BUILD)/rsd_line/final/6_final.v
GATE_TOP_NETLIST ?= $(BUILD)/rsd_top/final/6_final.v
GATE_TOP_INPUT =
endif

GATE_CHECK = GATE_THREADS=$(GATE_THREADS) $(PYTHON) tests/gate/gate_check.py --sim $(GATE_SIM) \
	--timeout $(GATE_TIMEOUT)
GATE_CHIP = --line $(GATE_LINE_NETLIST) --top $(GATE_TOP_NETLIST)

.PHONY: gate gate-scan-line gate-scan-chip gate-xstate gate-mbist gate-check-tests gate-timed

gate: gate-scan-line gate-scan-chip gate-xstate gate-mbist gate-timed

$(GATE_BUILD)/place/rsd_top.v: $(GATE_TOP_PLACED_ODB) tests/gate/write_netlist.tcl
	mkdir -p $(dir $@)
	GATE_ODB=$< GATE_NETLIST=$@ $(PNR) -exit tests/gate/write_netlist.tcl > $(GATE_BUILD)/place/rsd_top.log 2>&1 \
	  || (tail -20 $(GATE_BUILD)/place/rsd_top.log; exit 1)

# Scan shift through the partition's four chains, then through all 20 of the full chip
gate-scan-line:
	$(GATE_CHECK) scan --line $(GATE_LINE_NETLIST) --work $(GATE_BUILD)/scan_line

gate-scan-chip: $(GATE_TOP_INPUT)
	$(GATE_CHECK) scan $(GATE_CHIP) --work $(GATE_BUILD)/scan_chip

# Control outputs known after both resets, from an unknown start
gate-xstate: $(GATE_TOP_INPUT)
	$(GATE_CHECK) xstate $(GATE_CHIP) --work $(GATE_BUILD)/xstate

# Memory BIST of all 20 macros
gate-mbist: $(GATE_TOP_INPUT)
	$(GATE_CHECK) mbist $(GATE_CHIP) --work $(GATE_BUILD)/mbist

# Memory BIST, scan shift and scan capture with the delays of each corner, on the netlists that
# the SDF was written for, antenna diodes kept since the SDF times their wires
GATE_TIMED_CORNERS ?= slow fast
GATE_SDF_VALUE_slow = max
GATE_SDF_VALUE_fast = min
GATE_TIMED_CHIP = --line $(SDF_OUT)/rsd_line.v --top $(SDF_OUT)/rsd_top.v --physical 'sg13g2_(fill|decap|tap)\w*'
GATE_TIMED = $(GATE_CHECK) --timeout $(GATE_TIMED_TIMEOUT) $(GATE_TIMED_CHIP)
GATE_TIMED_TIMEOUT ?= 1200

# $(call gate_timed_corner,CORNER) makes the three runs of one corner
define gate_timed_corner
.PHONY: gate-timed-$(1) gate-timed-mbist-$(1) gate-timed-scan-$(1) gate-timed-capture-$(1)
gate-timed-$(1): gate-timed-mbist-$(1) gate-timed-scan-$(1) gate-timed-capture-$(1)
gate-timed-mbist-$(1): flat-sdf
	$$(GATE_TIMED) mbist --sdf $$(SDF_OUT)/$(1).sdf --sdf-value $$(GATE_SDF_VALUE_$(1)) --work $$(GATE_BUILD)/timed_$(1)/mbist
gate-timed-scan-$(1): flat-sdf
	$$(GATE_TIMED) scan --sdf $$(SDF_OUT)/$(1).sdf --sdf-value $$(GATE_SDF_VALUE_$(1)) --work $$(GATE_BUILD)/timed_$(1)/scan
gate-timed-capture-$(1): flat-sdf
	$$(GATE_TIMED) capture --sdf $$(SDF_OUT)/$(1).sdf --sdf-value $$(GATE_SDF_VALUE_$(1)) \
	  --work $$(GATE_BUILD)/timed_$(1)/capture
endef
$(foreach corner,$(GATE_TIMED_CORNERS),$(eval $(call gate_timed_corner,$(corner))))

gate-timed: $(addprefix gate-timed-,$(GATE_TIMED_CORNERS))

# Each check fails on its bad inputs, for the reason planted
# $(call gate_expect_failure,NAME,REASON,ARGUMENTS) runs the check, which must fail and print REASON
define gate_expect_failure
	@echo "gate: bad input $(1)"
	@mkdir -p $(GATE_BUILD)/check_tests
	@if $(GATE_CHECK) $(3) --work $(GATE_BUILD)/check_tests/$(1) > $(GATE_BUILD)/check_tests/$(1).log 2>&1; then \
	  echo "gate: the check passed the bad input $(1)"; exit 1; fi
	@grep -m1 -e "$(2)" $(GATE_BUILD)/check_tests/$(1).log \
	  || (echo "gate: $(1) failed for another reason"; tail -5 $(GATE_BUILD)/check_tests/$(1).log; exit 1)
endef

GATE_TIMED_SLOW = $(GATE_TIMED_CHIP) --timeout $(GATE_TIMED_TIMEOUT) --sdf $(SDF_OUT)/slow.sdf --sdf-value max

gate-check-tests: $(GATE_TOP_INPUT) flat-sdf
	$(call gate_expect_failure,scan_cut,FAIL: chain 2: pattern lost, \
	  scan --line $(GATE_LINE_NETLIST) --fault tests/cases/gate_scan_cut.txt)
	$(call gate_expect_failure,scan_drop,FAIL: 1 partition scan flops are on no chain, \
	  scan --line $(GATE_LINE_NETLIST) --fault tests/cases/gate_scan_drop.txt)
	$(call gate_expect_failure,scan_top_cut,FAIL: chain 17: pattern lost, \
	  scan $(GATE_CHIP) --fault tests/cases/gate_scan_top_cut.txt)
	$(call gate_expect_failure,force_x,FAIL: apb_pslverr unknown, \
	  xstate $(GATE_CHIP) --options tests/cases/gate_force_x.f)
	$(call gate_expect_failure,stuck_bit,FAIL: mbist_fail is 1, \
	  mbist $(GATE_CHIP) --options tests/cases/gate_stuck_bit.f)
	$(call gate_expect_failure,stuck_bit_top,FAIL: mbist_fail is 1, \
	  mbist $(GATE_CHIP) --options tests/cases/gate_stuck_bit_top.f)
	$(call gate_expect_failure,no_netlist,FAIL: netlist .* is missing, \
	  scan --line $(GATE_BUILD)/check_tests/absent.v)
	$(call gate_expect_failure,no_simulator,FAIL: the simulator exited with 127, \
	  scan --line $(GATE_LINE_NETLIST) --sim "env PATH=$(GATE_BUILD)/check_tests tools/gate_sim.sh")
	$(call gate_expect_failure,sdf_unknown_wire,FAIL: 1 wires unresolved, \
	  scan $(GATE_TIMED_SLOW) --sdf-edit tests/cases/gate_sdf_unknown_wire.sed)
	$(call gate_expect_failure,sdf_renamed_cell,FAIL: 1 cells with timing have no SDF entry, \
	  scan $(GATE_TIMED_SLOW) --sdf-edit tests/cases/gate_sdf_renamed_cell.sed)
	$(call gate_expect_failure,sdf_scan_setup,FAIL: [0-9]* timing check violations, \
	  scan $(GATE_TIMED_SLOW) --sdf-edit tests/cases/gate_sdf_scan_setup.sed)
	$(call gate_expect_failure,sdf_shared_limit,SCD changed at the event, \
	  scan $(GATE_TIMED_SLOW) --sdf-edit tests/cases/gate_sdf_shared_limit.sed)
	$(call gate_expect_failure,sdf_data_setup,FAIL: 1 timing check violations, \
	  mbist $(GATE_TIMED_SLOW) --sdf-edit tests/cases/gate_sdf_data_setup.sed)
	@mkdir -p $(GATE_BUILD)/check_tests
	$(PYTHON) tests/gate/late_clock.py --sdf $(SDF_OUT)/slow.sdf --template tests/cases/gate_sdf_late_clock.sed \
	  --out $(GATE_BUILD)/check_tests/late_clock.sed
	$(call gate_expect_failure,sdf_late_clock,FAIL: [0-9]* unloaded bits differ from the run without delays, \
	  capture $(GATE_TIMED_SLOW) --sdf-edit $(GATE_BUILD)/check_tests/late_clock.sed)
	$(call gate_expect_failure,stray_line,FAIL: simulator line not understood: stray line, \
	  mbist $(GATE_TIMED_CHIP) --timeout $(GATE_TIMED_TIMEOUT) --sdf $(SDF_OUT)/fast.sdf --sdf-value min \
	  --options tests/cases/gate_stray_line.f)
	@echo "gate: all fifteen bad inputs failed their checks, as they must"
