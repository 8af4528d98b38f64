# tiadc_corrector build

TOP := tiadc_corrector
BUILD := build
THREADS ?= 2

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ
STD_LIBERTY_SS := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),\
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACROS := fakeram_256x64 fakeram7_128x64
MACRO_LIBERTY_TYP := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STD_LEF := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEF := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Design
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CLOCK_PORTS := core_clk fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 hclk
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
CONSTRAINTS_DIR := constraints
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Results
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SWEEP_DIR := $(BUILD)/fir_sweep
FIR_TAPS_RANGE := 4 5 6 7 8
PLACED_NETLIST := $(BUILD)/place/$(TOP)_placed.v
PLACED_DEF := $(BUILD)/place/$(TOP)_placed.def

.DELETE_ON_ERROR:
.PHONY: signoff synth equivalence equivalence-place equivalence-final early early-place fir-sweep signoff-ci model-check ci FORCE

synth: $(NETLIST)

# Constraints and taps before routing
early: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(NETLIST) --out $(BUILD)/signoff_early

early-place: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff_early_place

# Cell count, area and slack for each branch FIR length
fir-sweep: $(FIR_TAPS_RANGE:%=$(SWEEP_DIR)/taps%/results.txt)
	@printf "taps\tcells\tregisters\tarea_um2\tworst_slack_ps\n" > $(SWEEP_DIR)/summary.tsv
	@for taps in $(FIR_TAPS_RANGE); do \
	  awk -v taps=$$taps '/^cells/ {c=$$2} /^registers/ {r=$$2} /^area/ {a=$$2} /^worst slack/ {s=$$3} \
	    END {printf "%s\t%s\t%s\t%s\t%s\n", taps, c, r, a, s}' $(SWEEP_DIR)/taps$$taps/results.txt; \
	done >> $(SWEEP_DIR)/summary.tsv
	@cat $(SWEEP_DIR)/summary.tsv

# Content stamps
# A stage's stamp holds the sha256 of its inputs and of its command, and is
# rewritten only when they change. A checkout or a touch that keeps the
# content then redoes nothing.
# The new stamp is written under a name of its own shell, so that makes
# running side by side in CI can check one stamp at the same time.
define update_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)' | sha256sum; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

FORCE:

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call update_stamp,$(SYNTH) $(TOOL_VERSIONS))

include flow/flow.mk
include flow/backend.mk
include flow/lane_spread.mk
include flow/handoff.mk
include flow/eco.mk
include flow/relayout.mk
include tests/tests.mk
include tests/scan.mk
include tools/tools.mk

# Equivalence of the synthesized and the placed netlist with the RTL
equivalence: $(EQUIV_SYNTH_STAMP)

equivalence-place: $(EQUIV_PLACE_STAMP)

equivalence-final: $(EQUIV_FINAL_STAMP)

# Where the raw reset ports reach data logic, in func mode: the cells at
# which each meets other logic and the register ends behind them, in the
# synthesized and in the routed netlist. The bus reset is synchronous and
# left out; the core reset's own synchronizer into the bus side is expected.
RESET_PORTS := core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n
RESET_REACH_ALLOW := 'core_rst_n:\u_ahb.u_core_rst_seen.sync_stage1_q*'
RESET_REACH = python3 scripts/reset_reach.py $(STD_LIBERTY_SS:%=--liberty %) $(RESET_PORTS:%=--port %) \
  $(RESET_REACH_ALLOW:%=--allow %)

.PHONY: reset-reach reset-reach-final

reset-reach: $(NETLIST)
	$(RESET_REACH) --netlist $(NETLIST)

reset-reach-final: $(FINAL_NETLIST)
	$(RESET_REACH) --netlist $(FINAL_NETLIST)

# Where each reset's assertion reaches logic untimed, in func mode
# The walk goes on through the clear pins of the reset synchronizers and
# through the flop that samples the bus reset. From release 2.2 the clear of
# a clocked synchronizer reaches only its own second flop. The synchronizers
# that assert at once reach only flops that each decide a whole step on their
# own: the steps of the bus handshakes, the settings clock gate and the three
# valid flops of the sample stream. The bus side's synchronous reset is
# timed with the bus budget. The self-test runs the same check on release
# 2.1's netlist, where it must fail.
HANDSHAKE_STEPS := u_acc_req_sync.* u_set_req_sync.* acc_req_seen_q* set_req_seen_q* set_ack_q* state_q* abandoned_q* \
  ack_q* clear_events_q* capture_start* corr_we* snap_rd_req* stats_rd_req* u_settings_gate.u_icg
STREAM_STEPS := read_valid_q* second_due_q* frame_valid_q*
RESET_CLEARS_ALLOW := core_rst_n:*u_ahb.u_core_rst_seen.sync_stage1_q* core_rst_n:*u_core_rst_sync.stage2_q* core_rst_n:*u_handshake_rst_sync.stage2_q* \
  $(HANDSHAKE_STEPS:%=core_rst_n:*u_core_regs.%) $(HANDSHAKE_STEPS:%=hresetn:*u_core_regs.%) \
  hresetn:*u_ahb.* hresetn:*hresetn_q* hresetn:*u_bus_rst_sync.stage2_q* \
  $(foreach lane,0 1 2 3,lane$(lane)_rst_n:*u_lane_rst_sync$(lane).stage2_q* lane$(lane)_rst_n:*u_lane$(lane).u_reset_sync.stage2_q* \
    lane$(lane)_rst_n:*u_stream_rst_sync$(lane).stage2_q* $(STREAM_STEPS:%=lane$(lane)_rst_n:*u_align.%))
RESET_CLEARS = python3 scripts/reset_reach.py $(STD_LIBERTY_SS:%=--liberty %) $(RESET_PORTS:%=--port %) --port hresetn \
  --through-clears --through '*hresetn_q*' $(RESET_CLEARS_ALLOW:%='--allow=%')
RESET_CLEARS_FAULT_NETLIST := $(BUILD)/../synth/$(TOP).v

.PHONY: reset-clears reset-clears-final reset-clears-selftest

reset-clears: $(NETLIST)
	$(RESET_CLEARS) --netlist $(NETLIST)

reset-clears-final: $(FINAL_NETLIST)
	$(RESET_CLEARS) --netlist $(FINAL_NETLIST)

reset-clears-selftest: $(RESET_CLEARS_FAULT_NETLIST)
	@mkdir -p $(SYNTH_DIR)
	@if $(RESET_CLEARS) --netlist $(RESET_CLEARS_FAULT_NETLIST) > $(SYNTH_DIR)/reset_clears_selftest.log 2>&1; then \
	  echo "reset clears self-test: passed on the earlier release's netlist"; exit 1; fi
	@grep -q "^RESET REACH FAIL" $(SYNTH_DIR)/reset_clears_selftest.log \
	  || { echo "reset clears self-test: failed for another reason"; tail -5 $(SYNTH_DIR)/reset_clears_selftest.log; exit 1; }
	@grep "^== " $(SYNTH_DIR)/reset_clears_selftest.log | sed 's/^/reset clears self-test: /'

# Reference model and generated files
model-check:
	python3 -m pytest -q model
	python3 model/fit_coefficients.py --check
	python3 model/make_vectors.py --check

# Sign-off checks that need only the sources
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci

# Continuous integration: every step runs, and the last line counts them
ci:
	@THREADS=$(THREADS) scripts/ci.sh

# Whole sign-off of the routed design, with the project's own target checks
# signoff-layout signs off the layout of this build folder. make signoff
# builds the current release, 2.2, from what it is made of: 1.2's patched
# sources, 2.0's layout of them, 2.1's ECO on 2.0's routed layout and 2.2's
# new layout behind 2.1's abstract. It runs every project check of 2.2's
# layout and signs off 2.2 alone. make signoff-all builds and signs off every
# release from 1.0 on (flow/eco.mk). Both end by comparing the final DEFs
# with the release runs' (runs/final_defs.sha256).
SIGNOFF_ARGS ?=
CURRENT_RELEASE := 2.2
RELEASES := 1.0 1.1 1.2 2.0 2.1 2.2
FINAL_DEFS_CHECK = scripts/final_defs.sh runs/final_defs.sha256 $(BUILD) $(THREADS)

.PHONY: layout signoff-layout signoff-chain signoff-all final-defs

ifeq ($(RELEASE),1.0)
signoff:
	+$(MAKE) --no-print-directory eco-eco-new-final
	+$(MAKE) --no-print-directory eco-eco-new-eco-final
	+$(MAKE) --no-print-directory eco-eco-new-eco-eco-signoff-layout
	@$(FINAL_DEFS_CHECK) $(CURRENT_RELEASE)

signoff-all: signoff-chain
	@$(FINAL_DEFS_CHECK) $(RELEASES)

final-defs:
	@$(FINAL_DEFS_CHECK) $(RELEASES)
endif

RELEASE_LAYOUT_CHECKS_2.2 := reset-clears reset-clears-final reset-clears-selftest

layout: gds handoff targets check-floorplan latency xcheck equivalence equivalence-final $(ECO_LAYOUT_CHECKS) $(NEW_LAYOUT_CHECKS) \
  $(RELEASE_LAYOUT_CHECKS_$(RELEASE))
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) THREADS=$(THREADS)

signoff-layout: layout
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

