# Release 1.1: the bus-reset fix as a functional ECO on the routed 1.0 layout,
# included by the top Makefile
#
# The patch is applied to a copy of the sources under the build folder, and
# the copy is built by this same Makefile in a second build folder. There the
# routed database comes from the ECO stage on 1.0's, and everything after it
# (GDS, hand-off views, target checks, sign-off) runs as for 1.0.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/bus_reset.patch
ECO_SOURCES := rtl tb constraints design.json
ECO_PATCHED := $(ECO_SRC)/patched.sha256
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_RELEASE_DIR := views/1.1

.PHONY: eco-sources eco-release-views signoff-eco-ci

# Patched copy
# Redone whenever the patch or a source that it may touch changes.
$(ECO_SRC)/inputs.sha256: $(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f 2>/dev/null) eco/design_paths.py FORCE
	$(call update_stamp,patch -p1)

$(ECO_PATCHED): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/design.json
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/design_paths.py $(ECO_SRC) < $(ECO_SRC)/design.json > $(ECO_DESIGN)
	cd $(ECO_SRC) && find $(ECO_SOURCES) -type f | sort | xargs sha256sum > $(abspath $@)

eco-sources: $(ECO_PATCHED)

# The patched design in its own build folder
# ECO_START names 1.0's routed database, which the ECO stage starts from.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) THREADS=$(THREADS) \
  RTL_FILES="$(ECO_RTL_FILES)" SDC_FUNC=$(ECO_SRC)/$(SDC_FUNC) SDC_SHIFT=$(ECO_SRC)/$(SDC_SHIFT) \
  CONSTRAINTS_DIR=$(ECO_SRC)/constraints SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) RELEASE_DIR=$(ECO_RELEASE_DIR) \
  ECO_START=$(BACKEND_DIR)/final.odb ECO_START_CHAINS=$(PNR_DIR)/scan_chains.txt \
  FLOORPLAN_START=$(PNR_DIR)/place_scan FLOORPLAN_CHECK_DEF=$(ECO_DIR)/final/$(TOP).def

# eco-synth, eco-gds, eco-handoff and so on: the target of the same name in
# the ECO's build folder. Those of the layout need 1.0's layout first.
eco-%: $(ECO_PATCHED)
	+$(ECO_MAKE) $*

ECO_LAYOUT_TARGETS := cones final gds handoff targets lane-spread clock-tree slvt-share utilization \
  check-floorplan equivalence-final scan-shift signoff-layout release-views final-picture
$(ECO_LAYOUT_TARGETS:%=eco-%): $(BACKEND_DIR)/final.odb $(NETLIST) $(PNR_DIR)/place_scan.odb

# The ECO's sign-off checks that need only the sources
SIGNOFF_ECO_CI_CHECKS ?= lock,design,bench

signoff-eco-ci: $(ECO_PATCHED)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_ECO_CI_CHECKS) --out $(BUILD)/signoff_eco_ci

# The bus-reset case on each release's RTL
# The patched bench's case must fail on 1.0's RTL, where the next read takes
# the abandoned access's answer, and pass on the patched RTL.
ECO_CASE_DIR := $(ECO_DIR)/case
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_CASE_ARGS := +test=bus_reset_stopped +period_ns=0.8138

.PHONY: bus-reset-case

bus-reset-case: $(ECO_PATCHED)
	@mkdir -p $(ECO_CASE_DIR)
	@if $(BENCH_SIM) $(SIM_MODELS) $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CASE_ARGS) > $(ECO_CASE_DIR)/release10.log 2>&1; then \
	  echo "bus-reset case: passed on 1.0's RTL"; exit 1; fi
	@grep -q "BENCH FAIL" $(ECO_CASE_DIR)/release10.log \
	  || { echo "bus-reset case: failed on 1.0's RTL for another reason"; tail -20 $(ECO_CASE_DIR)/release10.log; exit 1; }
	@echo "bus-reset case on 1.0's RTL: $$(grep -c 'reads .*expected' $(ECO_CASE_DIR)/release10.log) failures, as expected"
	@$(BENCH_SIM) $(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CASE_ARGS) > $(ECO_CASE_DIR)/release11.log 2>&1 \
	  || { tail -20 $(ECO_CASE_DIR)/release11.log; exit 1; }
	@grep -h "^bus reset with core_clk stopped\|BENCH PASS" $(ECO_CASE_DIR)/release11.log

# Release copies of the ECO's views and of its list of removed cells
eco-release-views: $(ECO_PATCHED)
	+$(ECO_MAKE) release-views
	cp $(ECO_DIR)/backend/eco_removed.toml signoff/$(TOP)_eco.removed.toml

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

# Picture of the cells that the ECO added, with the macros for bearings
ECO_CELLS_PICTURE := $(ECO_DIR)/backend/eco_cells.png

.PHONY: eco-cells-picture

eco-cells-picture: $(ECO_CELLS_PICTURE)

$(ECO_CELLS_PICTURE): $(ECO_DIR)/final/$(TOP).def $(FINAL_DEF) flow/eco_cells_def.py flow/picture.tcl
	python3 flow/eco_cells_def.py $(FINAL_DEF) $(ECO_DIR)/final/$(TOP).def $(ECO_DIR)/backend/eco_cells.def
	PICTURE_DEF=$(ECO_DIR)/backend/eco_cells.def PICTURE=$@ $(LAYOUT_VIEWER) flow/picture.tcl > $(ECO_DIR)/backend/eco_cells_picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/backend/eco_cells_picture.log; exit 1; }
