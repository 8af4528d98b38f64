# Layout through placement, included by the top Makefile

PNR_DIR := $(BUILD)/pnr
PLACE_DIR := $(BUILD)/place
LAYOUT_SETTINGS ?=
FLOW_COMMON := flow/config.tcl flow/setup.tcl flow/util.tcl $(LAYOUT_SETTINGS)
LAYOUT_ENV = THREADS=$(THREADS) BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC_FUNC) \
             HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)"
ifneq ($(LAYOUT_SETTINGS),)
LAYOUT_ENV += LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) SDC_SHIFT=$(SDC_SHIFT)
endif
PICTURE_STAGE ?= place

.PHONY: floorplan pdn place check-floorplan picture flow-selftest

floorplan: $(PNR_DIR)/floorplan.odb
pdn: $(PNR_DIR)/pdn.odb
place: $(PLACED_DEF) $(PLACED_NETLIST)

# Each stage starts from the database of the one before, and runs again
# only when the content of its inputs or its command changes.
$(PNR_DIR)/floorplan.sha256: $(NETLIST) $(SDC_FUNC) flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))

$(PNR_DIR)/pdn.sha256: $(PNR_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))

$(PNR_DIR)/place_scan.sha256: $(PNR_DIR)/pdn.odb flow/place_scan.tcl flow/scan.tcl flow/checks.tcl $(FLOW_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))

$(PNR_DIR)/place.sha256: $(PNR_DIR)/place_scan.odb flow/place.tcl flow/checks.tcl $(FLOW_COMMON) FORCE
	$(call update_stamp,$(LAYOUT_ENV) $(PNR))

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.sha256
	$(LAYOUT_ENV) $(PNR) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*.log; exit 1; }
	@grep -h "^outline\|^starting utilization\|^scan\|^lane\|^bank" $(PNR_DIR)/$*.log || true

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/place.odb
	@test -s $@

# Floorplan and scan targets on the placed design
# An ECO build checks its routed design against 1.0's start.
FLOORPLAN_CHECK_DEF ?= $(PLACED_DEF)
FLOORPLAN_START ?= $(PNR_DIR)/place_scan

check-floorplan: $(FLOORPLAN_CHECK_DEF) $(FLOORPLAN_START).odb
	CHECK_DEF=$(FLOORPLAN_CHECK_DEF) START_DEF=$(FLOORPLAN_START).def $(PNR) scripts/check_floorplan.tcl

# Flow checks against broken copies of the placed design
# Each fault must stop the checks with its own message, and the clean design
# must pass them. The faults of the constraints are broken copies of the SDC.
SELFTEST_DIR := $(BUILD)/flow_selftest
SELFTEST_FAULTS := clean unmatched unconstrained macro supply
SELFTEST_MESSAGE_clean := flow checks: constraints, endpoints
SELFTEST_MESSAGE_unmatched := warnings while reading
SELFTEST_MESSAGE_unconstrained := unconstrained endpoints
SELFTEST_MESSAGE_macro := macro faults
SELFTEST_MESSAGE_supply := supply pins not connected

flow-selftest: $(SELFTEST_FAULTS:%=$(SELFTEST_DIR)/%.result)

$(SELFTEST_DIR)/%.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

# A reset synchronizer renamed, and the down-converter's output delays dropped
$(SELFTEST_DIR)/unmatched.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed 's/u_core_rst_sync\.stage\*_q\*/u_core_rst_sync.missing*/' $< > $@
	! cmp -s $< $@

$(SELFTEST_DIR)/unconstrained.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/ \$$ddc_outputs$$/d' $< > $@
	! cmp -s $< $@

$(SELFTEST_DIR)/%.result: $(SELFTEST_DIR)/%.sdc $(PNR_DIR)/place.odb flow/checks.tcl flow/checks_selftest.tcl FORCE
	@rm -f $@
	@FAULT=$* $(LAYOUT_ENV) SDC=$< $(PNR) flow/checks_selftest.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $* = clean ]; then test $$status -eq 0; else test $$status -ne 0; fi \
	    && grep -q "$(SELFTEST_MESSAGE_$*)" $(@D)/$*.log \
	    || { echo "flow self-test $*: exit $$status, expected '$(SELFTEST_MESSAGE_$*)'"; tail -5 $(@D)/$*.log; exit 1; }
	@grep -m 1 "$(SELFTEST_MESSAGE_$*)" $(@D)/$*.log | sed 's/^/flow self-test $*: /' | tee $@

picture: $(PNR_DIR)/$(PICTURE_STAGE).png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb
	PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE=$@ $(LAYOUT_VIEWER) flow/picture.tcl > $(PNR_DIR)/$*_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*_picture.log; exit 1; }
