# Continuous integration

CI_BUILD := $(BUILD)/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-model ci-units ci-function ci-line ci-top ci-checks

ci: ci-model ci-units ci-function ci-line ci-top ci-checks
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
