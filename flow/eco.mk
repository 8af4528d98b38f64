# Releases after 1.0, included by the top Makefile
#
# Each release is an ECO on the routed layout of the one before.
# Its patch is applied to a copy of that release's sources under the build
# folder, and the copy is built by this same Makefile in a second build
# folder inside the first. There the routed database comes from the ECO stage
# on the one before, and everything after it (GDS, hand-off views, target
# checks, sign-off) runs as for 1.0. So build/eco holds 1.1 and build/eco/eco
# holds 1.2, and make eco-eco-<target> runs a target of 1.2's folder.
# Release 2.1 is an ECO on release 2.0, which is laid out anew beside 1.2
# (flow/relayout.mk): its folder is build/eco/eco/new/eco, and make
# eco-eco-new-eco-<target> runs a target there. Release 2.2 takes 2.1's
# sources with two more patches and is laid out anew behind 2.1's abstract, in
# build/eco/eco/new/eco/eco (make eco-eco-new-eco-eco-<target>).

RELEASE ?= 1.0
SOURCE_ROOT ?= .
NEXT_RELEASE_1.0 := 1.1
NEXT_RELEASE_1.1 := 1.2
NEXT_RELEASE_2.0 := 2.1
NEXT_RELEASE_2.1 := 2.2
NEXT_RELEASE := $(NEXT_RELEASE_$(RELEASE))

# Per release: patch, sign-off configuration, views, and the failing case
# that the release fixes
ECO_PATCH_1.1 := eco/bus_reset.patch
ECO_PATCH_1.2 := eco/core_clk_stop.patch
ECO_PATCH_2.1 := eco/lane_reset_mux.patch
ECO_PATCH_2.2 := eco/rulings.patch eco/alignment_resets.patch eco/hold_uncertainty.patch
ECO_CONFIG_1.1 := signoff/$(TOP)_eco.toml
ECO_CONFIG_1.2 := signoff/$(TOP)_eco12.toml
ECO_CONFIG_2.1 := signoff/$(TOP)_21.toml
ECO_CONFIG_2.2 := signoff/$(TOP)_22.toml
# Release 2.1 keeps release 2.0's layout settings and may have no more hold
# cells than 2.0's 1,770.
HOLD_BUFFER_LIMIT_2.1 := 1770
# Release 2.2, laid out anew, is bounded as 2.0 was.
HOLD_BUFFER_LIMIT_2.2 := 2000
ECO_CASE_ARGS_1.1 := +test=bus_reset_stopped +period_ns=0.8138
ECO_CASE_ARGS_1.2 := +test=core_clk_stop +period_ns=0.8138
ECO_CASE_FAILURE_1.1 := reads .*expected
ECO_CASE_FAILURE_1.2 := ^core_clk stop FAIL
ECO_CASE_SUMMARY_1.1 := ^bus reset with core_clk stopped
ECO_CASE_SUMMARY_1.2 := ^core_clk stop:

ifneq ($(NEXT_RELEASE),)
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := $(ECO_PATCH_$(NEXT_RELEASE))
ECO_SOURCES := rtl tb constraints design.json
ECO_SOURCE_PATHS := $(if $(filter .,$(SOURCE_ROOT)),$(ECO_SOURCES),$(ECO_SOURCES:%=$(SOURCE_ROOT)/%))
ECO_PATCHED := $(ECO_SRC)/patched.sha256
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG := $(ECO_CONFIG_$(NEXT_RELEASE))
ECO_RELEASE_DIR := views/$(NEXT_RELEASE)

.PHONY: eco-sources eco-release-views signoff-eco-ci eco-case

# Patched copy
# Redone whenever the patch or a source that it may touch changes.
$(ECO_SRC)/inputs.sha256: $(ECO_PATCH) $(shell find $(ECO_SOURCE_PATHS) -type f 2>/dev/null) eco/design_paths.py FORCE
	$(call update_stamp,patch -p1)

$(ECO_PATCHED): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SOURCES:%=$(ECO_SRC)/%)
	cp -r $(ECO_SOURCE_PATHS) $(ECO_SRC)/
	for patch_file in $(ECO_PATCH); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || exit 1; done
	python3 eco/design_paths.py $(ECO_SRC) < $(ECO_SRC)/design.json > $(ECO_DESIGN)
	cd $(ECO_SRC) && find $(ECO_SOURCES) -type f | sort | xargs sha256sum > $(abspath $@)

eco-sources: $(ECO_PATCHED)

# The patched design in its own build folder
# ECO_START names the routed database of this release, which the ECO stage
# starts from. Release 2.2 is laid out anew with 2.1's layout settings behind
# 2.1's outline and pins, as 2.0 was.
NEW_LAYOUT_RELEASES := 2.2
ifneq ($(filter $(NEXT_RELEASE),$(NEW_LAYOUT_RELEASES)),)
ECO_LAYOUT_VARS = ECO_START= ECO_START_CHAINS= FLOORPLAN_START=$(ECO_DIR)/pnr/place_scan \
  FLOORPLAN_CHECK_DEF=$(ECO_DIR)/place/$(TOP)_placed.def
else
ECO_LAYOUT_VARS = ECO_START=$(BACKEND_DIR)/final.odb ECO_START_CHAINS=$(PNR_DIR)/scan_chains.txt \
  FLOORPLAN_START=$(FLOORPLAN_START) FLOORPLAN_CHECK_DEF=$(ECO_DIR)/final/$(TOP).def
endif
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) THREADS=$(THREADS) RELEASE=$(NEXT_RELEASE) SOURCE_ROOT=$(ECO_SRC) \
  RTL_FILES="$(ECO_RTL_FILES)" SDC_FUNC=$(ECO_SRC)/constraints/$(TOP)_func.sdc SDC_SHIFT=$(ECO_SRC)/constraints/$(TOP)_shift.sdc \
  CONSTRAINTS_DIR=$(ECO_SRC)/constraints SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) RELEASE_DIR=$(ECO_RELEASE_DIR) \
  $(ECO_LAYOUT_VARS) \
  $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)) \
  $(if $(HOLD_BUFFER_LIMIT_$(NEXT_RELEASE)),HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT_$(NEXT_RELEASE)))

# eco-synth, eco-gds, eco-handoff and so on: the target of the same name in
# the next release's build folder. Those of the layout need this release's
# layout first, and eco-eco-<target> needs it for the release after.
eco-%: $(ECO_PATCHED)
	+$(ECO_MAKE) $*

ECO_LAYOUT_TARGETS := cones holds capture-clocks capture-clock-wires capture-clocks-selftest final gds handoff targets lane-spread clock-tree slvt-share utilization \
  check-floorplan equivalence-final scan-shift signoff-layout release-views final-picture hold-breakdown power-breakdown \
  holds-selftest lane-spread-selftest
$(ECO_LAYOUT_TARGETS:%=eco-%) $(ECO_LAYOUT_TARGETS:%=eco-eco-%): $(BACKEND_DIR)/final.odb $(NETLIST) $(FLOORPLAN_START).odb

# The next release's sign-off checks that need only the sources
SIGNOFF_ECO_CI_CHECKS ?= lock,design,bench

signoff-eco-ci: $(ECO_PATCHED)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_ECO_CI_CHECKS) --out $(BUILD)/signoff_eco_ci

# The next release's failing case on each release's RTL
# The patched bench's case must fail on this release's RTL and pass on the
# patched RTL.
ECO_CASE_DIR := $(ECO_DIR)/case
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_CASE_ARGS := $(ECO_CASE_ARGS_$(NEXT_RELEASE))
ECO_CASE_FAILURE := $(ECO_CASE_FAILURE_$(NEXT_RELEASE))
ECO_CASE_SUMMARY := $(ECO_CASE_SUMMARY_$(NEXT_RELEASE))

eco-case: $(ECO_PATCHED)
	@mkdir -p $(ECO_CASE_DIR)
	@if $(BENCH_SIM) $(SIM_MODELS) $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CASE_ARGS) > $(ECO_CASE_DIR)/release$(RELEASE).log 2>&1; then \
	  echo "$(NEXT_RELEASE) case: passed on $(RELEASE)'s RTL"; exit 1; fi
	@grep -q "BENCH FAIL" $(ECO_CASE_DIR)/release$(RELEASE).log \
	  || { echo "$(NEXT_RELEASE) case: failed on $(RELEASE)'s RTL for another reason"; tail -20 $(ECO_CASE_DIR)/release$(RELEASE).log; exit 1; }
	@echo "$(NEXT_RELEASE) case on $(RELEASE)'s RTL: $$(grep -c '$(ECO_CASE_FAILURE)' $(ECO_CASE_DIR)/release$(RELEASE).log) failures, as expected"
	@grep -h "$(ECO_CASE_SUMMARY)" $(ECO_CASE_DIR)/release$(RELEASE).log || true
	@$(BENCH_SIM) $(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CASE_ARGS) > $(ECO_CASE_DIR)/release$(NEXT_RELEASE).log 2>&1 \
	  || { tail -20 $(ECO_CASE_DIR)/release$(NEXT_RELEASE).log; exit 1; }
	@grep -h "$(ECO_CASE_SUMMARY)\|BENCH PASS" $(ECO_CASE_DIR)/release$(NEXT_RELEASE).log

# Release copies of the next release's views and of its list of removed cells
eco-release-views: $(ECO_PATCHED)
	+$(ECO_MAKE) release-views
	$(if $(filter $(NEXT_RELEASE),$(NEW_LAYOUT_RELEASES)),,cp $(ECO_DIR)/backend/eco_removed.toml $(ECO_SIGNOFF_CONFIG:.toml=.removed.toml))

# Every release's sign-off: this release's layout, then each release after
# it. Release 2.0's layout needs only the patched sources, so the first
# release builds it beside its own, and only the sign-offs follow one another.
signoff-chain: signoff-layout $(ECO_PATCHED) $(if $(filter 1.0,$(RELEASE)),eco-eco-new-layout)
	+$(ECO_MAKE) signoff-chain
else
signoff-chain: signoff-layout
	$(if $(NEW_LAYOUT),+$(NEW_MAKE) signoff-chain)
endif

ifeq ($(RELEASE),1.0)
.PHONY: bus-reset-case core-clk-stop-case

# The failing case of each release after 1.0
bus-reset-case: eco-case

core-clk-stop-case: eco-eco-case

# Checks inside the core side of the bus handshakes
# A monitor bound into the patched RTL watches the bench's bus-reset test: no
# request taken twice, no settings word taken and no write or memory read of
# an abandoned access started while the bus reset is asserted. The self-test
# runs it on copies of the patched RTL with one part of the fix taken out,
# and each must fail with its own message.
BUS_RESET_MONITOR := tests/bus_reset/tiadc_bus_reset_monitor.sv
BUS_RESET_DIR := $(ECO_DIR)/monitor
BUS_RESET_ARGS := +test=bus_reset +period_ns=0.8138
BUS_RESET_FAULTS := settings effect glitch
BUS_RESET_FILE_settings := tiadc_core_regs.sv
BUS_RESET_EDIT_settings := s/assign set_take = handshake_rst_n && /assign set_take = /
BUS_RESET_MESSAGE_settings := settings word taken with the bus reset asserted
BUS_RESET_FILE_effect := tiadc_core_regs.sv
BUS_RESET_EDIT_effect := s/corr_we <= handshake_rst_n && exec_write/corr_we <= exec_write/
BUS_RESET_MESSAGE_effect := a write of an abandoned access took effect
BUS_RESET_FILE_glitch := tiadc_corrector.sv
BUS_RESET_EDIT_glitch := s/\.rst_n_in  (hresetn_q)/.rst_n_in  (hresetn)/
BUS_RESET_MESSAGE_glitch := took the request of launch [0-9]* twice

.PHONY: bus-reset-monitor bus-reset-monitor-selftest

bus-reset-monitor: $(ECO_PATCHED)
	@mkdir -p $(BUS_RESET_DIR)
	@$(BENCH_SIM) $(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(BUS_RESET_MONITOR) $(BUS_RESET_ARGS) \
	  > $(BUS_RESET_DIR)/run.log 2>&1 || { grep -m 5 "monitor" $(BUS_RESET_DIR)/run.log; tail -5 $(BUS_RESET_DIR)/run.log; exit 1; }
	@grep -q "^BUS-RESET MONITOR PASS" $(BUS_RESET_DIR)/run.log || { tail -5 $(BUS_RESET_DIR)/run.log; exit 1; }
	@grep -h "^BUS-RESET MONITOR" $(BUS_RESET_DIR)/run.log

bus-reset-monitor-selftest: $(BUS_RESET_FAULTS:%=$(BUS_RESET_DIR)/%.result)

$(BUS_RESET_DIR)/%.result: $(ECO_PATCHED) $(BUS_RESET_MONITOR) FORCE
	@rm -rf $(BUS_RESET_DIR)/$* $@
	@mkdir -p $(BUS_RESET_DIR)/$*
	@cp -r $(ECO_SRC)/rtl $(BUS_RESET_DIR)/$*/rtl
	@sed -i '$(BUS_RESET_EDIT_$*)' $(BUS_RESET_DIR)/$*/rtl/$(BUS_RESET_FILE_$*)
	@! cmp -s $(ECO_SRC)/rtl/$(BUS_RESET_FILE_$*) $(BUS_RESET_DIR)/$*/rtl/$(BUS_RESET_FILE_$*) \
	  || { echo "bus-reset monitor self-test $*: the edit changed nothing"; exit 1; }
	@if $(BENCH_SIM) $(SIM_MODELS) $(ECO_RTL_FILES:$(ECO_SRC)/%=$(BUS_RESET_DIR)/$*/%) $(ECO_BENCH_FILES) $(BUS_RESET_MONITOR) \
	  $(BUS_RESET_ARGS) > $(BUS_RESET_DIR)/$*.log 2>&1; then echo "bus-reset monitor self-test $*: passed"; exit 1; fi
	@grep -q "$(BUS_RESET_MESSAGE_$*)" $(BUS_RESET_DIR)/$*.log \
	  || { echo "bus-reset monitor self-test $*: failed for another reason"; tail -5 $(BUS_RESET_DIR)/$*.log; exit 1; }
	@grep -m 1 "$(BUS_RESET_MESSAGE_$*)" $(BUS_RESET_DIR)/$*.log | sed 's/^/bus-reset monitor self-test $*: /' | tee $@

endif

ifneq ($(NEXT_RELEASE),)
# Picture of the cells that the ECO added, with the macros for bearings
ECO_CELLS_PICTURE := $(ECO_DIR)/backend/eco_cells.png

.PHONY: eco-cells-picture

eco-cells-picture: $(ECO_CELLS_PICTURE)

$(ECO_CELLS_PICTURE): $(ECO_DIR)/final/$(TOP).def $(FINAL_DEF) flow/eco_cells_def.py flow/picture.tcl
	python3 flow/eco_cells_def.py $(FINAL_DEF) $(ECO_DIR)/final/$(TOP).def $(ECO_DIR)/backend/eco_cells.def
	PICTURE_DEF=$(ECO_DIR)/backend/eco_cells.def PICTURE=$@ $(LAYOUT_VIEWER) flow/picture.tcl > $(ECO_DIR)/backend/eco_cells_picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/backend/eco_cells_picture.log; exit 1; }
endif
