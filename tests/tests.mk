# Project simulations that look inside the design

SIM_DIR := $(BUILD)/sims
SIM_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv \
              tests/models/ICGx1_ASAP7_75t_R.sv tests/models/OA22x2_ASAP7_75t_R.sv tests/models/tiadc_lane_source.sv
LATENCY_SOURCES := $(RTL_FILES) $(SIM_MODELS) tests/latency/tiadc_latency_tb.sv
XCHECK_SOURCES := $(RTL_FILES) $(SIM_MODELS) tests/xcheck/tiadc_xcheck_tb.sv

# Below the second half's 16 cycles, so the self-test run must fail
LATENCY_SELFTEST_LIMIT := 15

.PHONY: latency latency-selftest xcheck xcheck-selftest

# Latency from FIFO read to ddc_data
latency:
	@mkdir -p $(SIM_DIR)/latency
	@$(LATENCY_SIM) > $(SIM_DIR)/latency/sim.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/latency/sim.log; exit 1; }
	@grep "^LATENCY" $(SIM_DIR)/latency/sim.log

latency-selftest:
	@mkdir -p $(SIM_DIR)/latency
	@if $(LATENCY_SELFTEST_SIM) > $(SIM_DIR)/latency/selftest.log 2>&1; then \
	  echo "latency check passed with the limit at $(LATENCY_SELFTEST_LIMIT) cycles"; exit 1; fi
	@grep "is above the limit of $(LATENCY_SELFTEST_LIMIT)" $(SIM_DIR)/latency/selftest.log \
	  || { echo "latency self-test failed for another reason"; tail -20 $(SIM_DIR)/latency/selftest.log; exit 1; }
	@echo "latency self-test failed as it should"

# Unknown control outputs after reset
xcheck:
	@mkdir -p $(SIM_DIR)/xcheck
	@$(XCHECK_SIM) > $(SIM_DIR)/xcheck/sim.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/xcheck/sim.log; exit 1; }
	@grep "^XCHECK" $(SIM_DIR)/xcheck/sim.log

xcheck-selftest:
	@mkdir -p $(SIM_DIR)/xcheck
	@if $(XCHECK_SELFTEST_SIM) > $(SIM_DIR)/xcheck/selftest.log 2>&1; then \
	  echo "four-state check passed without the core reset"; exit 1; fi
	@grep -m 3 "is unknown" $(SIM_DIR)/xcheck/selftest.log \
	  || { echo "four-state self-test failed for another reason"; tail -20 $(SIM_DIR)/xcheck/selftest.log; exit 1; }
	@echo "four-state self-test failed as it should"

# Failing cases of the functional review of release 2.1
# Each runs on 2.1's patched sources and fails there, because release 2.2
# fixes it, so these are not in CI. make -k review-cases runs them all on
# 2.1's sources, and make review-cases-22 runs them on 2.2's, where every one
# must pass (in CI).
ifeq ($(RELEASE),1.0)
REVIEW_CASES := lane_reset_during_marker_search gain0_write_keeps_block step_size_mid_decision \
  enable_fall_during_store capture_request_before_alignment
REVIEW_CASE_DIR := $(BUILD)/review_cases
REVIEW_DESIGN := $(BUILD)/eco/eco/new/eco/design.json
REVIEW_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVIEW_DESIGN)"))["files"]))')

.PHONY: review-cases $(REVIEW_CASES:%=review-case-%)

review-cases: $(REVIEW_CASES:%=review-case-%)

$(REVIEW_CASES:%=review-case-%): review-case-%: eco-eco-new-eco-sources
	@mkdir -p $(REVIEW_CASE_DIR)
	@$(CASE_SIM) tiadc_case_$* $(SIM_MODELS) $(REVIEW_RTL_FILES) tests/cases/tiadc_case_$*.sv \
	  > $(REVIEW_CASE_DIR)/$*.log 2>&1; status=$$?; \
	  grep -h "^CASE" $(REVIEW_CASE_DIR)/$*.log | sed 's/^/$*: /'; \
	  if [ $$status -eq 0 ] && grep -q "^CASE PASS" $(REVIEW_CASE_DIR)/$*.log; then exit 0; fi; \
	  grep -q "^CASE" $(REVIEW_CASE_DIR)/$*.log || tail -5 $(REVIEW_CASE_DIR)/$*.log; exit 1

# Release 2.2's own bench tests, one run each on 2.2's patched sources
# The sign-off bench takes twelve runs at most, which 2.1's tests fill, so
# these run here. make -k release-tests-22-on-21 runs the same bench on 2.1's
# RTL, where each test must fail (outside CI) but events_clear, which shows
# 2.1's behaviour, and lane_reset_width, which holds 2.2 to the reset width
# that its write sides need.
RELEASE_TESTS_22 := lane_reset_search gain0 settings_decision store_abort early_capture irq_bus_reset events_clear \
  lane_drift core_reset_search lane_reset_width
RELEASE_TESTS_22_PASSING_ON_21 := events_clear lane_reset_width
RELEASE_TESTS_DIR := $(BUILD)/release_tests_22
RELEASE_BENCH_FILES_22 = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVIEW_DESIGN_22)"))["bench"]["files"]))')

.PHONY: release-tests-22 release-tests-22-on-21 $(RELEASE_TESTS_22:%=release-test-22-%) $(RELEASE_TESTS_22:%=release-test-22-on-21-%)

release-tests-22: $(RELEASE_TESTS_22:%=release-test-22-%)

release-tests-22-on-21: $(filter-out $(RELEASE_TESTS_22_PASSING_ON_21:%=release-test-22-on-21-%),$(RELEASE_TESTS_22:%=release-test-22-on-21-%))

$(RELEASE_TESTS_22:%=release-test-22-%): release-test-22-%: eco-eco-new-eco-eco-sources
	@mkdir -p $(RELEASE_TESTS_DIR)
	@$(RELEASE_BENCH_SIM) $(SIM_MODELS) $(REVIEW_RTL_FILES_22) $(RELEASE_BENCH_FILES_22) +test=$* +period_ns=0.8138 \
	  > $(RELEASE_TESTS_DIR)/$*.log 2>&1; status=$$?; \
	  grep -h "^test $*:\|BENCH" $(RELEASE_TESTS_DIR)/$*.log | tail -2 | sed 's/^/2.2 $*: /'; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(RELEASE_TESTS_DIR)/$*.log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -q '^BENCH FAIL' $(RELEASE_TESTS_DIR)/$*.log; then exit 0; fi; \
	  grep -m 5 "ERROR\|Error" $(RELEASE_TESTS_DIR)/$*.log; exit 1

$(RELEASE_TESTS_22:%=release-test-22-on-21-%): release-test-22-on-21-%: eco-eco-new-eco-eco-sources eco-eco-new-eco-sources
	@mkdir -p $(RELEASE_TESTS_DIR)/on_21
	@$(RELEASE_BENCH_SIM) $(SIM_MODELS) $(REVIEW_RTL_FILES) $(RELEASE_BENCH_FILES_22) +test=$* +period_ns=0.8138 \
	  > $(RELEASE_TESTS_DIR)/on_21/$*.log 2>&1; \
	  grep -h "^test $*:\|BENCH" $(RELEASE_TESTS_DIR)/on_21/$*.log | tail -2 | sed 's/^/2.1 $*: /'; \
	  if grep -q '^BENCH FAIL' $(RELEASE_TESTS_DIR)/on_21/$*.log; then \
	    grep -m 1 "ERROR" $(RELEASE_TESTS_DIR)/on_21/$*.log | sed 's/^/2.1 $*: first error: /'; exit 0; fi; \
	  echo "2.1 $*: did not fail on 2.1's RTL"; exit 1

# The same cases on release 2.2's patched sources
REVIEW_DESIGN_22 := $(BUILD)/eco/eco/new/eco/eco/design.json
REVIEW_RTL_FILES_22 = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVIEW_DESIGN_22)"))["files"]))')

.PHONY: review-cases-22 $(REVIEW_CASES:%=review-case-22-%)

review-cases-22: $(REVIEW_CASES:%=review-case-22-%)

$(REVIEW_CASES:%=review-case-22-%): review-case-22-%: eco-eco-new-eco-eco-sources
	@mkdir -p $(REVIEW_CASE_DIR)/22
	@$(CASE_SIM) tiadc_case_$* $(SIM_MODELS) $(REVIEW_RTL_FILES_22) tests/cases/tiadc_case_$*.sv \
	  > $(REVIEW_CASE_DIR)/22/$*.log 2>&1; status=$$?; \
	  grep -h "^CASE" $(REVIEW_CASE_DIR)/22/$*.log | sed 's/^/$* on 2.2: /'; \
	  if [ $$status -eq 0 ] && grep -q "^CASE PASS" $(REVIEW_CASE_DIR)/22/$*.log; then exit 0; fi; \
	  grep -q "^CASE" $(REVIEW_CASE_DIR)/22/$*.log || tail -5 $(REVIEW_CASE_DIR)/22/$*.log; exit 1
endif
