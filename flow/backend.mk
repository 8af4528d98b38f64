# Layout from the placed design to GDS, included by the top Makefile

BACKEND_DIR := $(BUILD)/backend
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_SPEF := $(FINAL_DIR)/$(TOP).spef
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
BACKEND_COMMON := $(SDC_FUNC) $(SDC_SHIFT) flow/config.tcl flow/setup.tcl flow/util.tcl $(LAYOUT_SETTINGS)

.PHONY: cts route final final-picture gds targets lane-spread clock-tree slvt-share utilization hold-buffers backend-selftest

cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
gds: $(FINAL_GDS)

# Stages
# The same content stamps as the stages through placement: each stage runs
# again only when its inputs or its command change, and starts from the
# database of the one before.
BACKEND_SCRIPT_cts := flow/cts.tcl
BACKEND_SCRIPT_route := flow/route.tcl
BACKEND_SCRIPT_final := flow/finish.tcl

$(BACKEND_DIR)/cts.sha256: $(PNR_DIR)/place.odb flow/cts.tcl $(BACKEND_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))

$(BACKEND_DIR)/route.sha256: $(BACKEND_DIR)/cts.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))

# In an ECO build the routed database comes from the ECO stage, which starts
# from the earlier release's (ECO_START) and takes the patched netlist
# against that release's.
ifdef ECO_START
BACKEND_SCRIPT_final := flow/eco.tcl
ECO_BASE_NETLIST := $(dir $(ECO_START))../synth/$(TOP).v
ECO_CONES := $(BACKEND_DIR)/eco_cones.tcl
ECO_REGISTERS := $(BACKEND_DIR)/changed_registers.txt
LAYOUT_ENV += ECO_START=$(ECO_START) ECO_START_CHAINS=$(ECO_START_CHAINS) SDC_SHIFT=$(SDC_SHIFT) ECO_RELEASE=$(RELEASE)

.PHONY: cones holds
cones: $(ECO_CONES)

# Lane capture flops and their clock trees, held to the start
# The self-test breaks copies of the ECO layout, one capture flop moved and
# one load more on a capture clock leaf, and each must fail.
ECO_START_DEF := $(dir $(ECO_START))../final/$(TOP).def
CAPTURE_SELFTEST_DIR := $(BACKEND_DIR)/capture_selftest
CAPTURE_FAULTS := moved loaded
CAPTURE_EDIT_moved := /^    - u_lane0.rise_q.*PLACED/ { s/PLACED ( \([0-9]*\) /PLACED ( 99\1 /; : done; n; b done }
CAPTURE_EDIT_loaded := /( u_lane1.fall_q\\\[0\\\][^ ]* CLK )/ { s/ ( u_lane1.fall_q/ ( hresetn_q CLK ) ( u_lane1.fall_q/; : done; n; b done }

ECO_LAYOUT_CHECKS := capture-clocks
.PHONY: capture-clocks capture-clock-wires capture-clocks-selftest
capture-clocks: $(FINAL_DEF)
	@python3 scripts/check_capture_clocks.py $(ECO_START_DEF) $(FINAL_DEF)

# The same with the clock nets' wires compared too. The detailed router moves
# earlier wires near pins to make way for new ones, and release 1.2's ECO
# fails this, so it stands apart from the sign-off's prerequisites as a
# listed miss (README, known weaknesses).
capture-clock-wires: $(FINAL_DEF)
	@python3 scripts/check_capture_clocks.py --wires $(ECO_START_DEF) $(FINAL_DEF)

capture-clocks-selftest: $(CAPTURE_FAULTS:%=$(CAPTURE_SELFTEST_DIR)/%.result)

$(CAPTURE_SELFTEST_DIR)/%.result: $(FINAL_DEF) scripts/check_capture_clocks.py FORCE
	@mkdir -p $(@D)
	@sed '$(CAPTURE_EDIT_$*)' $(FINAL_DEF) > $(@D)/$*.def
	@! cmp -s $(FINAL_DEF) $(@D)/$*.def || { echo "capture clocks self-test $*: the edit changed nothing"; exit 1; }
	@if python3 scripts/check_capture_clocks.py $(ECO_START_DEF) $(@D)/$*.def > $(@D)/$*.log; then \
	  echo "capture clocks self-test $*: passed"; exit 1; fi
	@grep -m 1 "^CAPTURE CLOCKS FAIL" $(@D)/$*.log | sed 's/^/capture clocks self-test $*: /' | tee $@
	@rm -f $(@D)/$*.def

# Hold buffers that the ECO added, by mode, and none beside an earlier hold
# cell. The self-test adds a buffer after one of the earlier hold cells in a
# copy of the layout, and the check must fail on it by name.
holds: $(BACKEND_DIR)/final.odb flow/eco_holds.tcl
	$(LAYOUT_ENV) $(PNR) flow/eco_holds.tcl > $(BACKEND_DIR)/eco_holds.log 2>&1 \
	  || { grep -h "^FAIL" $(BACKEND_DIR)/eco_holds.log; tail -20 $(BACKEND_DIR)/eco_holds.log; exit 1; }
	@grep -h "^eco hold buffers" $(BACKEND_DIR)/eco_holds.log

.PHONY: holds-selftest
HOLDS_SELFTEST_DIR := $(BACKEND_DIR)/holds_selftest

holds-selftest: $(BACKEND_DIR)/final.odb flow/eco_holds.tcl flow/eco_holds_fault.tcl
	@mkdir -p $(HOLDS_SELFTEST_DIR)
	@$(LAYOUT_ENV) HOLDS_DB=$(HOLDS_SELFTEST_DIR)/beside.odb $(PNR) flow/eco_holds_fault.tcl > $(HOLDS_SELFTEST_DIR)/fault.log 2>&1 \
	  || { tail -20 $(HOLDS_SELFTEST_DIR)/fault.log; exit 1; }
	@grep -h "^fault:" $(HOLDS_SELFTEST_DIR)/fault.log
	@if $(LAYOUT_ENV) HOLDS_DB=$(HOLDS_SELFTEST_DIR)/beside.odb $(PNR) flow/eco_holds.tcl > $(HOLDS_SELFTEST_DIR)/beside.log 2>&1; then \
	  echo "holds self-test: passed with a buffer beside an earlier hold cell"; exit 1; fi
	@grep -m 1 "^FAIL  eco hold cell hold_fault " $(HOLDS_SELFTEST_DIR)/beside.log | sed 's/^/holds self-test: /' \
	  || { echo "holds self-test: failed for another reason"; tail -5 $(HOLDS_SELFTEST_DIR)/beside.log; exit 1; }

# A release whose patch changes no register's function swaps cells instead:
# the cells of the patched netlist named here take the place of the gates of
# the earlier layout that compute the same function of the same signals.
ECO_SWAP_CELLS_2.1 := u_lane?.u_reset_sync.u_bypass_mux
ECO_SWAP_CELLS := $(ECO_SWAP_CELLS_$(RELEASE))

ifneq ($(ECO_SWAP_CELLS),)
ECO_CONES := $(BACKEND_DIR)/eco_swaps.tcl
ECO_LAYOUT_CHECKS += holds holds-selftest lane-spread-selftest capture-clock-wires reset-reach-final
ECO_START_NETLIST := $(dir $(ECO_START))../final/$(TOP).v
ECO_SWAPS_COMMAND = python3 flow/eco_swaps.py --patched $(NETLIST) --routed $(ECO_START_NETLIST) \
  $(STD_LIBERTY_SS:%=--liberty %) --kept "$(ECO_SWAP_CELLS)"

$(BACKEND_DIR)/eco_swaps.sha256: $(NETLIST) $(ECO_START_NETLIST) flow/eco_swaps.py scripts/reset_reach.py FORCE
	$(call update_stamp,$(ECO_SWAPS_COMMAND))

$(ECO_CONES): $(BACKEND_DIR)/eco_swaps.sha256
	@mkdir -p $(@D)
	$(ECO_SWAPS_COMMAND) > $@.new 2> $(BACKEND_DIR)/eco_swaps.log || { cat $(BACKEND_DIR)/eco_swaps.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(BACKEND_DIR)/eco_swaps.log
else
$(ECO_CONES): $(NETLIST) $(ECO_REGISTERS) flow/eco_cones.tcl flow/config.tcl flow/setup.tcl flow/util.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) ECO_REGISTERS=$(ECO_REGISTERS) $(PNR) flow/eco_cones.tcl > $(BACKEND_DIR)/eco_cones.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/eco_cones.log; exit 1; }
	@grep -h "^eco cones" $(BACKEND_DIR)/eco_cones.log
endif

$(BACKEND_DIR)/final.sha256: $(ECO_START) $(ECO_CONES) flow/eco.tcl flow/eco_releases.tcl $(BACKEND_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))
else
$(BACKEND_DIR)/final.sha256: $(BACKEND_DIR)/route.odb flow/finish.tcl $(BACKEND_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))
endif

$(BACKEND_DIR)/%.odb: $(BACKEND_DIR)/%.sha256
	$(LAYOUT_ENV) $(PNR) $(BACKEND_SCRIPT_$*) > $(BACKEND_DIR)/$*.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/$*.log; exit 1; }
	@grep -h "^after \|^global route\|^detailed route\|^final\|^antenna\|^router\|^macro clock" $(BACKEND_DIR)/$*.log || true

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(BACKEND_DIR)/final.odb
	@test -s $@

# Picture of the routed layout, as for the placed one
final-picture: $(BACKEND_DIR)/final.png

$(BACKEND_DIR)/final.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ $(LAYOUT_VIEWER) flow/picture.tcl > $(BACKEND_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/final_picture.log; exit 1; }

# KLayout streams the DEF and merges the cell layouts
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ > $(BACKEND_DIR)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/gds.log; exit 1; }

# Targets of the specification on the routed design
# Each script prints a PASS or FAIL line for every figure and exits nonzero
# on a miss or when it cannot measure.
TARGET_ENV = $(LAYOUT_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_NETLIST=$(FINAL_NETLIST)

define run_target
	@$(TARGET_ENV) $(PNR) scripts/$(1).tcl > $(BACKEND_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL\|^INFO\|^Error" $(BACKEND_DIR)/$(1).log; exit $$status
endef

# A release laid out anew also bounds its hold buffers (HOLD_BUFFER_LIMIT).
HOLD_BUFFER_LIMIT ?=

targets: lane-spread clock-tree slvt-share utilization $(if $(HOLD_BUFFER_LIMIT),hold-buffers)

lane-spread: $(FINAL_DEF) $(FINAL_SPEF)
	$(call run_target,lane_spread)

clock-tree: $(FINAL_DEF) $(FINAL_SPEF)
	$(call run_target,clock_tree)

slvt-share: $(FINAL_NETLIST)
	$(call run_target,slvt_share)

utilization: $(FINAL_DEF)
	$(call run_target,utilization)

hold-buffers: $(FINAL_DEF) scripts/hold_buffers.py
	@python3 scripts/hold_buffers.py $(FINAL_DEF) $(HOLD_BUFFER_LIMIT)

# Hold buffers of the routed design by mode, corner and clock tree
# Each mode and corner is timed alone, before and after the hold buffers are
# taken out. HOLD_SPEF_slow and HOLD_SPEF_fast may name sign-off's own
# extraction of each corner.
HOLD_DIR := $(BUILD)/hold_breakdown
HOLD_SPEF_slow ?= $(FINAL_SPEF)
HOLD_SPEF_fast ?= $(FINAL_SPEF)
HOLD_SESSIONS := func_slow func_fast shift_slow shift_fast
hold_mode = $(word 1,$(subst _, ,$(1)))
hold_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: hold-breakdown

hold-breakdown: $(HOLD_SESSIONS:%=$(HOLD_DIR)/%.tsv)
	@python3 scripts/hold_breakdown.py $(HOLD_DIR) > $(HOLD_DIR)/tables.rst || { cat $(HOLD_DIR)/tables.rst; exit 1; }
	@cat $(HOLD_DIR)/tables.rst

$(HOLD_DIR)/%.tsv: $(FINAL_DEF) $(FINAL_SPEF) $(HOLD_SPEF_slow) $(HOLD_SPEF_fast) $(SDC_FUNC) $(SDC_SHIFT) scripts/hold_breakdown.tcl
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) HOLD_MODE=$(call hold_mode,$*) HOLD_CORNER=$(call hold_corner,$*) HOLD_OUT=$@ \
	  CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(HOLD_SPEF_$(call hold_corner,$*)) \
	  $(PNR) scripts/hold_breakdown.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -h "^hold buffers removed\|^endpoints missing" $(@D)/$*.log

# Power of the routed design by group and by kind, from the folder of a
# sign-off run with the power check (signoff run CONFIG --only power). Unless
# --out says otherwise, sign-off writes it to build/signoff/ under the
# configuration's name, whatever the build folder. The hold buffers are taken
# out of the combinational logic, and the script stops when the groups and
# kinds do not add up to sign-off's figures.
POWER_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_TABLES := $(BUILD)/power_breakdown/tables.rst

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(dir $(POWER_TABLES))
	@python3 scripts/power_breakdown.py --config $(SIGNOFF_CONFIG) $(POWER_DIR) > $(POWER_TABLES) \
	  || { cat $(POWER_TABLES); exit 1; }
	@cat $(POWER_TABLES)

# The target scripts against bad inputs
# Each must fail with a FAIL line: the placed design has no clock trees, the
# routed one no fill, and the netlist copy has every RVT cell turned SLVT.
SELFTEST_BACKEND := $(BACKEND_DIR)/selftest
SELFTEST_CASES := lane_spread clock_tree slvt_share utilization
SELFTEST_INPUT_lane_spread := CHECK_DEF=$(PLACED_DEF) CHECK_SPEF=
SELFTEST_INPUT_clock_tree := CHECK_DEF=$(PLACED_DEF) CHECK_SPEF=
SELFTEST_INPUT_slvt_share := CHECK_NETLIST=$(SELFTEST_BACKEND)/all_slvt.v
SELFTEST_INPUT_utilization := CHECK_DEF=$(BACKEND_DIR)/route.def

backend-selftest: $(SELFTEST_CASES:%=$(SELFTEST_BACKEND)/%.result)

$(SELFTEST_BACKEND)/all_slvt.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $@
	! cmp -s $< $@

$(SELFTEST_BACKEND)/%.result: scripts/%.tcl $(PLACED_DEF) $(BACKEND_DIR)/route.odb $(SELFTEST_BACKEND)/all_slvt.v FORCE
	@rm -f $@
	@$(LAYOUT_ENV) $(SELFTEST_INPUT_$*) $(PNR) $< > $(@D)/$*.log 2>&1; \
	  status=$$?; \
	  test $$status -ne 0 && grep -q "^FAIL" $(@D)/$*.log \
	    || { echo "target self-test $*: exit $$status, expected a FAIL line"; tail -5 $(@D)/$*.log; exit 1; }
	@grep -m 1 "^FAIL" $(@D)/$*.log | sed 's/^/target self-test $*: /' | tee $@
