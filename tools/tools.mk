# Tool commands and their recipes, included by the top Makefile

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# Command lines
PNR = $(LAYPNR) -threads $(THREADS) -exit
SIM = $(POPPY) sim
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(EQCHECK) --version)

# laypnr's hold repair also pads ends that already meet -hold_margin, with
# buffers on ends that have tens of picoseconds in hand. -hold_missed_only
# keeps it to the ends under the margin. The layout scripts read this from
# the environment.
HOLD_REPAIR_OPTIONS := -hold_missed_only

# Synthesis
SYNTH_ENV = STD_LIBERTY="$(STD_LIBERTY_SS)" MACRO_LIBERTY="$(MACRO_LIBERTY_TYP)" \
            TECH_LEF=$(TECH_LEF) STD_LEF="$(STD_LEF)" MACRO_LEF="$(MACRO_LEF)" PLATFORM_DIR=$(PLATFORM_DIR)
SYNTH = $(SYNTH_ENV) $(GATESYN) tools/synth.tcl

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "gatesyn: $(SYNTH_DIR), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH) $(SYNTH_DIR) $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# Branch FIR length study: the same synthesis on a copy of the RTL
$(SWEEP_DIR)/taps%/results.txt: $(SYNTH_DIR)/inputs.sha256
	@echo "gatesyn: FIR_TAPS = $*, log in $(@D)/synth.log"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@sed -i 's/FIR_TAPS = [0-9]*;/FIR_TAPS = $*;/' $(@D)/rtl/tiadc_pkg.sv
	@grep -q "FIR_TAPS = $*;" $(@D)/rtl/tiadc_pkg.sv
	@$(SYNTH) $(@D) $(THREADS) $(SDC_FUNC) $(RTL_FILES:rtl/%=$(@D)/rtl/%) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# Equivalence
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs copied one level below.
EQ_ROOT = $(realpath $(BUILD))/eqcheck
EQ_CLOCKS = $(CLOCK_PORTS:%=--clock %)
EQ_LIBS = $(addprefix --lib ,$(STD_LIBERTY_SS) $(MACRO_LIBERTY_TYP))

EQUIV_SYNTH_STAMP := $(BUILD)/eqcheck/synth/passed
EQUIV_PLACE_STAMP := $(BUILD)/eqcheck/place/passed
EQUIV_FINAL_STAMP := $(BUILD)/eqcheck/final/passed

$(EQUIV_SYNTH_STAMP): $(NETLIST)
	@echo "eqcheck: $(EQ_ROOT)/synth, log in eqcheck.log there"
	@rm -rf $(EQ_ROOT)/synth
	@mkdir -p $(EQ_ROOT)/synth/in
	@cp -r $(NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(EQ_ROOT)/synth/in/
	@python3 tools/eqcheck_job.py --top $(TOP) --golden in/reference.v --candidate in/$(TOP).v \
	  --boxes in/reference.v.boxes --findings $(SYNTH_DIR)/reference.findings --hints in/stages \
	  $(EQ_CLOCKS) $(EQ_LIBS) --threads $(THREADS) > $(EQ_ROOT)/synth/job.yaml
	@cd $(EQ_ROOT)/synth && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_ROOT)/synth/eqcheck.log
	@touch $@

# The placed netlist is proved against the synthesized one, which the target
# above proves against the RTL. It has scan: the enable is held off, and the
# chain outputs, which the RTL ties low, are taken off both netlists.
$(EQUIV_PLACE_STAMP): $(PLACED_NETLIST) $(NETLIST)
	@echo "eqcheck: $(EQ_ROOT)/place, log in eqcheck.log there"
	@rm -rf $(EQ_ROOT)/place
	@mkdir -p $(EQ_ROOT)/place/in
	@cp $(SYNTH_DIR)/reference.v.boxes $(EQ_ROOT)/place/in/
	@python3 tools/remove_output.py scan_out < $(NETLIST) > $(EQ_ROOT)/place/in/synthesized.v
	@python3 tools/remove_output.py scan_out < $(PLACED_NETLIST) > $(EQ_ROOT)/place/in/placed.v
	@python3 tools/eqcheck_job.py --top $(TOP) --golden in/synthesized.v --candidate in/placed.v \
	  --boxes in/reference.v.boxes --gate-golden --constant scan_en=0 \
	  $(EQ_CLOCKS) $(EQ_LIBS) --threads $(THREADS) > $(EQ_ROOT)/place/job.yaml
	@cd $(EQ_ROOT)/place && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_ROOT)/place/eqcheck.log
	@touch $@

# The routed netlist is proved against the synthesized one in the same way,
# with the clock tree, the hold buffers and the lockup latches in.
$(EQUIV_FINAL_STAMP): $(FINAL_NETLIST) $(NETLIST)
	@echo "eqcheck: $(EQ_ROOT)/final, log in eqcheck.log there"
	@rm -rf $(EQ_ROOT)/final
	@mkdir -p $(EQ_ROOT)/final/in
	@cp $(SYNTH_DIR)/reference.v.boxes $(EQ_ROOT)/final/in/
	@python3 tools/remove_output.py scan_out < $(NETLIST) > $(EQ_ROOT)/final/in/synthesized.v
	@python3 tools/remove_output.py scan_out < $(FINAL_NETLIST) > $(EQ_ROOT)/final/in/routed.v
	@python3 tools/eqcheck_job.py --top $(TOP) --golden in/synthesized.v --candidate in/routed.v \
	  --boxes in/reference.v.boxes --gate-golden --constant scan_en=0 \
	  $(EQ_CLOCKS) $(EQ_LIBS) --threads $(THREADS) > $(EQ_ROOT)/final/job.yaml
	@cd $(EQ_ROOT)/final && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_ROOT)/final/eqcheck.log
	@touch $@

# Sources of a release whose patch changes no function against the sources
# of the release before. The earlier sources' reference is proved against
# this release's netlist, which the equivalence target above proves against
# this release's own sources, so both sets of sources are equal.
ifneq ($(ECO_SWAP_CELLS),)
EQUIV_SOURCES_STAMP := $(BUILD)/eqcheck/sources/passed
ECO_BASE_SYNTH := $(dir $(ECO_BASE_NETLIST))
ECO_LAYOUT_CHECKS += equivalence-sources

.PHONY: equivalence-sources
equivalence-sources: $(EQUIV_SOURCES_STAMP)

$(EQUIV_SOURCES_STAMP): $(NETLIST) $(ECO_BASE_SYNTH)reference.v
	@echo "eqcheck: $(EQ_ROOT)/sources, log in eqcheck.log there"
	@rm -rf $(EQ_ROOT)/sources
	@mkdir -p $(EQ_ROOT)/sources/in
	@cp $(ECO_BASE_SYNTH)reference.v $(EQ_ROOT)/sources/in/reference_base.v
	@cp -r $(NETLIST) $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(EQ_ROOT)/sources/in/
	@python3 tools/eqcheck_job.py --top $(TOP) --golden in/reference_base.v --candidate in/$(TOP).v \
	  --boxes in/reference.v.boxes --findings $(ECO_BASE_SYNTH)reference.findings --hints in/stages \
	  $(EQ_CLOCKS) $(EQ_LIBS) --threads $(THREADS) > $(EQ_ROOT)/sources/job.yaml
	@cd $(EQ_ROOT)/sources && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_ROOT)/sources/eqcheck.log
	@touch $@
endif

# Registers that an ECO changes
# The 1.0 netlist, given the new registers unconnected, is compared with the
# patched netlist, given the removed ones unconnected, register by register,
# in one sweep over all points. Removed registers are left off the list. eqcheck
# ends with exit 2 (points left) and lists each point that differs.
ifdef ECO_START
$(ECO_REGISTERS): $(NETLIST) $(ECO_BASE_NETLIST) tools/eco_registers.py tools/eqcheck_job.py
	@echo "eqcheck: $(EQ_ROOT)/changed, log in eqcheck.log there"
	@mkdir -p $(@D)
	@rm -rf $(EQ_ROOT)/changed
	@mkdir -p $(EQ_ROOT)/changed/in
	@cp $(SYNTH_DIR)/reference.v.boxes $(EQ_ROOT)/changed/in/
	@python3 tools/eco_registers.py golden --old $(ECO_BASE_NETLIST) --new $(NETLIST) > $(EQ_ROOT)/changed/in/release.v
	@python3 tools/eco_registers.py candidate --old $(ECO_BASE_NETLIST) --new $(NETLIST) > $(EQ_ROOT)/changed/in/patched.v
	@python3 tools/eqcheck_job.py --top $(TOP) --golden in/release.v --candidate in/patched.v \
	  --boxes in/reference.v.boxes --gate-golden --paired --report report.json \
	  $(EQ_CLOCKS) $(EQ_LIBS) --threads $(THREADS) --budget 900 > $(EQ_ROOT)/changed/job.yaml
	@cd $(EQ_ROOT)/changed && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; test $$? -eq 2; } \
	  || { tail -20 $(EQ_ROOT)/changed/eqcheck.log; exit 1; }
	@python3 tools/eco_registers.py changed --report $(EQ_ROOT)/changed/report.json --new $(NETLIST) > $@
endif

# Layout pictures, drawn by OpenROAD from a stage's DEF
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit

# Project simulations
# Four states throughout, every register starting unknown, and a run exits
# nonzero on $error or $fatal. Two threads each, whatever THREADS says.
PROJECT_SIM = $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ps/1ps
LATENCY_SIM = $(PROJECT_SIM) --top tiadc_latency_tb $(LATENCY_SOURCES)
LATENCY_SELFTEST_SIM = $(LATENCY_SIM) +latency_limit=$(LATENCY_SELFTEST_LIMIT)
XCHECK_SIM = $(PROJECT_SIM) --top tiadc_xcheck_tb $(XCHECK_SOURCES)
XCHECK_SELFTEST_SIM = $(XCHECK_SIM) +skip_core_reset

# The testbench, one case at a time
BENCH_SIM = $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top tiadc_tb

# The same with the tests that run apart from the sign-off bench compiled in
RELEASE_BENCH_SIM = $(BENCH_SIM) +define+RELEASE_TESTS

# A review case, its own top, with the cases' folder for their shared part
CASE_SIM = $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ns/1ps +incdir+tests/cases --top

# Scan shift simulation on a netlist, the PDK's cells without their timing
SCAN_SIM = $(PROJECT_SIM) -nospecify --top tiadc_scan_shift_tb
