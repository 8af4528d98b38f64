# Releases laid out anew, included by the top Makefile
#
# Release 2.0 is release 1.2's design, synthesized, scanned, placed, clocked
# and routed afresh in a build folder of its own (new/ inside 1.2's), with
# the 1.0 flow and the settings of flow/settings_2.0.tcl. So make
# eco-eco-new-<target> runs a target of 2.0's folder. Only the patched
# sources are shared with 1.2, so its layout can be built beside 1.0's.

NEW_LAYOUT_1.2 := 2.0
NEW_LAYOUT := $(NEW_LAYOUT_$(RELEASE))

ifneq ($(NEW_LAYOUT),)
NEW_DIR := $(BUILD)/new
NEW_CONFIG_2.0 := signoff/$(TOP)_20.toml
HOLD_BUFFER_LIMIT_2.0 := 2000

# The ECO's own variables, which the release above passed down, are cleared.
NEW_MAKE = $(MAKE) --no-print-directory BUILD=$(NEW_DIR) THREADS=$(THREADS) RELEASE=$(NEW_LAYOUT) SOURCE_ROOT=$(SOURCE_ROOT) \
  RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
  SIGNOFF_CONFIG=$(NEW_CONFIG_$(NEW_LAYOUT)) RELEASE_DIR=views/$(NEW_LAYOUT) \
  LAYOUT_SETTINGS=flow/settings_$(NEW_LAYOUT).tcl \
  ECO_START= ECO_START_CHAINS= FLOORPLAN_START=$(NEW_DIR)/pnr/place_scan \
  FLOORPLAN_CHECK_DEF=$(NEW_DIR)/place/$(TOP)_placed.def HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT_$(NEW_LAYOUT))

new-%:
	+$(NEW_MAKE) $*
endif

# The chip top sees no change: the abstract and the pin order of a release
# laid out anew equal those of the release whose design it takes.
ABSTRACT_REFERENCE_2.0 := views/1.2
ABSTRACT_REFERENCE_2.1 := views/2.0
ABSTRACT_REFERENCE_2.2 := views/2.1
ABSTRACT_REFERENCE := $(ABSTRACT_REFERENCE_$(RELEASE))

ifneq ($(ABSTRACT_REFERENCE),)
NEW_LAYOUT_CHECKS := abstract-equal

.PHONY: abstract-equal

abstract-equal: $(HANDOFF_LEF) $(HANDOFF_PINS)
	@cmp $(HANDOFF_LEF) $(ABSTRACT_REFERENCE)/$(TOP).lef && cmp $(HANDOFF_PINS) $(ABSTRACT_REFERENCE)/$(TOP)_pins.txt \
	  || { echo "abstract of $(RELEASE) differs from $(ABSTRACT_REFERENCE)"; exit 1; }
	@echo "abstract and pin order of $(RELEASE) equal $(ABSTRACT_REFERENCE)"
endif
