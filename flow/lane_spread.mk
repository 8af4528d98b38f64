# Lane spread check against broken copies of the routed layout, included by
# the top Makefile after flow/backend.mk
#
# scripts/lane_spread_faults.tcl writes two copies of the routed DEF. In
# delay.def one capture flop of lane 0 takes its data through an added delay
# cell (fault_delay, HB1xp67), which the check must time through: it exits 0
# and names the cell on lane 0's INFO line. In logic.def one capture flop of
# lane 1 takes its data through an added inverter pair, and the check must
# exit nonzero with a FAIL line naming the first inverter (fault_inv_a). The
# copies carry no SPEF, so the check estimates their wires from the
# placement. An HB2xp67 in place of the HB1xp67 makes lane 0's slow spread
# 55 ps, over the 50 ps limit.

LANE_SPREAD_SELFTEST_DIR := $(BACKEND_DIR)/lane_spread_selftest
LANE_SPREAD_FAULTS := delay logic
LANE_SPREAD_STATUS_delay := -eq 0
LANE_SPREAD_STATUS_logic := -ne 0
LANE_SPREAD_WANT_delay := exit 0 and the INFO line
LANE_SPREAD_WANT_logic := a nonzero exit and the FAIL line
LANE_SPREAD_LINE_delay := ^INFO  lane 0: capture paths pass .* 1 delay cell (fault_delay HB1xp67_ASAP7_75t_R)$$
LANE_SPREAD_LINE_logic := ^FAIL  lane 1: capture path passes fault_inv_a (INVx1_ASAP7_75t_R)

.PHONY: lane-spread-selftest

lane-spread-selftest: $(LANE_SPREAD_FAULTS:%=$(LANE_SPREAD_SELFTEST_DIR)/%.result)

$(LANE_SPREAD_FAULTS:%=$(LANE_SPREAD_SELFTEST_DIR)/%.def) &: $(FINAL_DEF) scripts/lane_spread_faults.tcl
	@mkdir -p $(LANE_SPREAD_SELFTEST_DIR)
	@rm -f $(LANE_SPREAD_FAULTS:%=$(LANE_SPREAD_SELFTEST_DIR)/%.def)
	@$(LAYOUT_ENV) CHECK_DEF=$(FINAL_DEF) FAULT_DIR=$(LANE_SPREAD_SELFTEST_DIR) $(PNR) scripts/lane_spread_faults.tcl \
	  > $(LANE_SPREAD_SELFTEST_DIR)/faults.log 2>&1 \
	  || { tail -20 $(LANE_SPREAD_SELFTEST_DIR)/faults.log; exit 1; }
	@for def in $(LANE_SPREAD_FAULTS:%=$(LANE_SPREAD_SELFTEST_DIR)/%.def); do \
	  test -s $$def || { echo "lane spread self-test: $$def not written"; exit 1; }; \
	  ! cmp -s $(FINAL_DEF) $$def || { echo "lane spread self-test: $$def equals the layout"; exit 1; }; \
	done
	@grep -h "^fault:" $(LANE_SPREAD_SELFTEST_DIR)/faults.log

$(LANE_SPREAD_SELFTEST_DIR)/%.result: $(LANE_SPREAD_SELFTEST_DIR)/%.def scripts/lane_spread.tcl FORCE
	@rm -f $@
	@$(TARGET_ENV) CHECK_DEF=$< CHECK_SPEF= $(PNR) scripts/lane_spread.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; \
	  test $$status $(LANE_SPREAD_STATUS_$*) && grep -q "$(LANE_SPREAD_LINE_$*)" $(@D)/$*.log \
	    || { echo "lane spread self-test $*: exit $$status, expected $(LANE_SPREAD_WANT_$*)"; \
	         grep -h "^PASS\|^FAIL\|^INFO\|^Error" $(@D)/$*.log | tail -5; exit 1; }
	@grep -m 1 "$(LANE_SPREAD_LINE_$*)" $(@D)/$*.log | sed 's/^/lane spread self-test $*: /' | tee $@
