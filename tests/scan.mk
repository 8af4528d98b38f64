# Scan shift simulation through every chain of a netlist

SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAIN_REPORT ?= $(BUILD)/pnr/scan_chains.txt
SCAN_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_CELLS := $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(SCAN_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
                  $(wildcard $(SCAN_CELL_DIR)/empty.v)
SCAN_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv
SCAN_TRACE = python3 tests/scan/scan_chains.py $(SCAN_KIT_CELLS:%=--kit %) $(SCAN_MODELS:%=--model %)

.PHONY: scan-shift scan-shift-selftest

# Trace and simulate: netlist, chain report, folder
# The simulation runs even when the trace disagrees with the report, so the
# log holds both verdicts.
scan_shift_run = ( \
  rm -rf $(3) && mkdir -p $(3); \
  $(SCAN_TRACE) --netlist $(1) --report $(2) --out $(3) > $(3)/trace.log 2>&1; \
  trace=$$?; \
  simulation=1; \
  if test -s $(3)/tiadc_scan_chains_pkg.sv; then \
    $(SCAN_SIM) $(SCAN_KIT_CELLS) $(3)/cells.sv $(SCAN_MODELS) $(3)/tiadc_scan_chains_pkg.sv \
      tests/scan/tiadc_scan_shift_tb.sv $(1) > $(3)/sim.log 2>&1; \
    simulation=$$?; \
  fi; \
  grep -h "^SCAN" $(3)/trace.log $(3)/sim.log 2>/dev/null; \
  grep -q "SCAN \(PASS\|FAIL\)" $(3)/sim.log 2>/dev/null || tail -20 $(3)/sim.log 2>/dev/null; \
  test $$trace -eq 0 -a $$simulation -eq 0 )

scan-shift: $(SCAN_NETLIST)
	@echo "scan shift: $(SCAN_NETLIST), logs in $(SCAN_DIR)/run"
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAIN_REPORT),$(SCAN_DIR)/run)

# Self-test on broken copies of the netlist
# Each fault must fail the run with its own message. A swapped or reconnected
# scan input is caught by the trace, a scan enable tied low only by the
# simulation.
SCAN_SELFTEST_DIR := $(SCAN_DIR)/selftest
SCAN_SELFTEST_FAULTS := swapped reconnected scan_enable
SCAN_SELFTEST_MESSAGE_swapped := ^SCAN TRACE chain 2: .*differs from the report
SCAN_SELFTEST_MESSAGE_reconnected := ^SCAN TRACE chain 4: \(passes through\|.*differs from the report\)
SCAN_SELFTEST_MESSAGE_scan_enable := ^SCAN chain 5 .*FAIL

scan-shift-selftest: $(SCAN_SELFTEST_FAULTS:%=$(SCAN_SELFTEST_DIR)/%.result)

$(SCAN_SELFTEST_DIR)/clean/chain_order.txt: $(SCAN_NETLIST) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --report $(SCAN_CHAIN_REPORT) --out $(@D) > $(@D)/trace.log 2>&1 \
	  || { tail -10 $(@D)/trace.log; echo "scan self-test: the netlist itself fails the trace"; exit 1; }

$(SCAN_SELFTEST_DIR)/%.result: $(SCAN_SELFTEST_DIR)/clean/chain_order.txt FORCE
	@rm -f $@
	@python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --order $< --fault $* --out $(@D)/$*.v
	@if $(call scan_shift_run,$(@D)/$*.v,$(SCAN_CHAIN_REPORT),$(@D)/$*) > $(@D)/$*.log 2>&1; then \
	  echo "scan self-test $*: the broken netlist passed"; exit 1; fi
	@grep -q "$(SCAN_SELFTEST_MESSAGE_$*)" $(@D)/$*.log \
	  || { echo "scan self-test $*: failed for another reason"; tail -20 $(@D)/$*.log; exit 1; }
	@grep -m 1 "$(SCAN_SELFTEST_MESSAGE_$*)" $(@D)/$*.log | sed 's/^/scan self-test $*: /' | tee $@
