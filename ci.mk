# Continuous integration

CI_BUILD := $(BUILD)/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-model ci-units ci-sram-models ci-function ci-line ci-top ci-checks

ci: ci-model ci-units ci-sram-models ci-function ci-line ci-top ci-checks
	@echo "ci: every step passed"

# Reference model
ci-model:
	@echo "ci: model tests"
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Unit testbenches of the partition, the decoder and the top's units
LINE_UNIT_TESTS := basic case5 reuse verdicts sweep stalls gap overlap flush deadline pairs outready mbist
ci-units:
	@mkdir -p $(CI_BUILD)/units
	@for test in $(LINE_UNIT_TESTS); do \
	  echo "ci: partition unit test $$test"; \
	  $(UNIT_SIM) tests/unit/line/files.f rsd_line_tb 3 +test=$$test > $(CI_BUILD)/units/line_$$test.log 2>&1 \
	    && tail -1 $(CI_BUILD)/units/line_$$test.log | grep -qx 'BENCH PASS' \
	    || { tail -20 $(CI_BUILD)/units/line_$$test.log; exit 1; }; \
	done
	@for fault in none sp dp sub; do \
	  echo "ci: BIST unit test, fault $$fault"; \
	  $(UNIT_SIM) tests/unit/line/mbist_files.f rsd_mbist_tb 1 +fault=$$fault > $(CI_BUILD)/units/mbist_$$fault.log 2>&1 \
	    && tail -1 $(CI_BUILD)/units/mbist_$$fault.log | grep -qx 'BENCH PASS' \
	    || { tail -20 $(CI_BUILD)/units/mbist_$$fault.log; exit 1; }; \
	done
	@echo "ci: decoder unit test"
	@$(UNIT_SIM) tests/unit/decoder/files.f tb_rsd_decoder 5 > $(CI_BUILD)/units/decoder.log 2>&1 \
	  && grep -q ' passed, 0 failed$$' $(CI_BUILD)/units/decoder.log \
	  || { tail -20 $(CI_BUILD)/units/decoder.log; exit 1; }
	@echo "ci: top unit tests"
	UNIT_SIM="$(UNIT_SIM) -F" BUILD_DIR=$(abspath $(CI_BUILD))/units/top sh tests/unit/top/run.sh 1

# Testbench SRAM models against the kit's, then with each bad input
SRAM_MODEL_BUILD := $(CI_BUILD)/sram_models
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_MODEL_FAULTS := sp dp

ci-sram-models:
	@mkdir -p $(SRAM_MODEL_BUILD)
	@for macro in $(SRAM_MODEL_MACROS); do \
	  sed "s/^module $$macro\b/module kit_$$macro/" $(SRAM_VERILOG)/$$macro.v > $(SRAM_MODEL_BUILD)/kit_$$macro.v; \
	  grep -q "^module kit_$$macro\b" $(SRAM_MODEL_BUILD)/kit_$$macro.v \
	    || { echo "ci: the kit's $$macro.v declares no module $$macro"; exit 1; }; \
	done
	@printf '%s\n' --timescale=1ns/1ps +define+FUNCTIONAL tb/rsd_tb_pkg.sv \
	  '$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v' \
	  '$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v' \
	  $(foreach macro,$(SRAM_MODEL_MACROS),$(SRAM_MODEL_BUILD)/kit_$(macro).v tb/models/$(macro).sv) \
	  tb/models/rsd_model_check_tb.sv > $(SRAM_MODEL_BUILD)/files.f
	@echo "ci: SRAM models against the kit's"
	@$(UNIT_SIM) $(SRAM_MODEL_BUILD)/files.f rsd_model_check_tb 1 > $(SRAM_MODEL_BUILD)/check.log 2>&1 \
	  && tail -1 $(SRAM_MODEL_BUILD)/check.log | grep -qx 'BENCH PASS' \
	  || { tail -20 $(SRAM_MODEL_BUILD)/check.log; exit 1; }
	@for fault in $(SRAM_MODEL_FAULTS); do \
	  echo "ci: SRAM model check, bad input model_fault_$$fault.f"; \
	  log=$(SRAM_MODEL_BUILD)/fault_$$fault.log; \
	  if $(UNIT_SIM) $(SRAM_MODEL_BUILD)/files.f rsd_model_check_tb 1 -f tests/cases/model_fault_$$fault.f > $$log 2>&1; then \
	    echo "ci: the SRAM model check passed the bad input model_fault_$$fault.f"; exit 1; fi; \
	  grep -m1 "^FAIL: cycle .* in the own model" $$log \
	    || { echo "ci: model_fault_$$fault.f failed for another reason"; tail -5 $$log; exit 1; }; \
	done

# Testbench, coverage and mutants at both levels
ci-function:
	@echo "ci: sign-off function checks, top"
	signoff run signoff/rsd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/signoff_top
	@echo "ci: sign-off function checks, partition"
	signoff run signoff/rsd_line.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/signoff_line

# Partition through placement, flow checks, equivalence and early sign-off
ci-line: line-ci line-early line-floorplan-check

# Top through placement on the partition's views, with its checks
ci-top: top-place top-early top-floorplan-check top-tm2-check

# Own checks fail on their bad inputs
ci-checks: line-check-tests top-check-tests
