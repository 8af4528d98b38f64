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
