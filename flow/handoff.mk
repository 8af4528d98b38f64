# Hand-off views for chip integration, included by the top Makefile after
# the back end

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss ff
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(TOP).,v spef gds)
HANDOFF_SDCS := $(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT)))
HANDOFF_VIEWS := $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_LAYOUT) $(HANDOFF_SDCS)
HANDOFF_VIEWS_SDC := $(HANDOFF_WORK)/$(TOP)_views.sdc
HANDOFF_ENV = THREADS=$(THREADS) BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_VIEWS_SDC)
HANDOFF_CHECK = tclsh scripts/check_handoff.tcl

.PHONY: handoff check-handoff handoff-selftest

handoff: $(HANDOFF_VIEWS) $(FINAL_DEF)
	@$(HANDOFF_CHECK) $(HANDOFF_DIR) $(FINAL_DEF) $(TOP)

check-handoff: $(FINAL_DEF)
	@$(HANDOFF_CHECK) $(HANDOFF_DIR) $(FINAL_DEF) $(TOP)

# Copies of the routed layout and the mode constraints
$(HANDOFF_LAYOUT): $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(HANDOFF_LEF): $(BACKEND_DIR)/final.odb flow/handoff_lef.tcl flow/config.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }

# Timing models
# The models are written from the functional constraints without the input
# drivers, because a driving cell on the clock ports is counted into every
# arc of the model (about 25 ps), and the top drives the pins itself.
$(HANDOFF_VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! cmp -s $< $@
	! grep -q '^ *set_driving_cell' $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(BACKEND_DIR)/final.odb $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_VIEWS_SDC) flow/handoff_lib.tcl flow/config.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PNR) flow/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_WORK)/lib_$*.log

# The check against bad views
# Each case links the good views and replaces one of them: a LEF pin turned
# around, a Liberty pin renamed at the fast corner, and a die one site
# narrower. Each must end in a FAIL line.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_CASES := direction liberty size

handoff-selftest: $(HANDOFF_SELFTEST_CASES:%=$(HANDOFF_SELFTEST)/%.result)

$(HANDOFF_SELFTEST)/%/views: $(HANDOFF_VIEWS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for view in $(abspath $^); do ln -s $$view $(@D)/; done
	@ln -s $(abspath $(FINAL_DEF)) $(@D)/$(TOP).def
	@touch $@

$(HANDOFF_SELFTEST)/direction/fault: $(HANDOFF_SELFTEST)/direction/views
	rm $(@D)/$(TOP).lef
	sed '/PIN scan_en$$/,/END scan_en/s/DIRECTION INPUT/DIRECTION OUTPUT/' $(HANDOFF_LEF) > $(@D)/$(TOP).lef
	! cmp -s $(HANDOFF_LEF) $(@D)/$(TOP).lef
	@touch $@

$(HANDOFF_SELFTEST)/liberty/fault: $(HANDOFF_SELFTEST)/liberty/views
	rm $(@D)/$(TOP)_ff.lib
	sed 's/pin("irq")/pin("irq_n")/' $(HANDOFF_DIR)/$(TOP)_ff.lib > $(@D)/$(TOP)_ff.lib
	! cmp -s $(HANDOFF_DIR)/$(TOP)_ff.lib $(@D)/$(TOP)_ff.lib
	@touch $@

$(HANDOFF_SELFTEST)/size/fault: $(HANDOFF_SELFTEST)/size/views
	rm $(@D)/$(TOP).def
	awk '/^DIEAREA/ && !done {$$7 = $$7 - 54; done = 1} {print} /^DIEAREA/ {exit}' $(FINAL_DEF) > $(@D)/$(TOP).def
	! grep -q -F "$$(grep -m 1 '^DIEAREA' $(FINAL_DEF))" $(@D)/$(TOP).def
	@touch $@

$(HANDOFF_SELFTEST)/%.result: $(HANDOFF_SELFTEST)/%/fault scripts/check_handoff.tcl FORCE
	@rm -f $@
	@$(HANDOFF_CHECK) $(HANDOFF_SELFTEST)/$* $(HANDOFF_SELFTEST)/$*/$(TOP).def $(TOP) > $(HANDOFF_SELFTEST)/$*.log 2>&1; \
	  status=$$?; \
	  test $$status -ne 0 && grep -q "^FAIL" $(HANDOFF_SELFTEST)/$*.log \
	    || { echo "hand-off self-test $*: exit $$status, expected a FAIL line"; tail -5 $(HANDOFF_SELFTEST)/$*.log; exit 1; }
	@grep -m 1 "^FAIL" $(HANDOFF_SELFTEST)/$*.log | sed 's/^/hand-off self-test $*: /' | tee $@
