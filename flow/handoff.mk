# Hand-off views for chip integration, included by the top Makefile after
# the back end

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_PINS := $(HANDOFF_DIR)/$(TOP)_pins.txt
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(TOP).,v spef gds)
HANDOFF_SDCS := $(HANDOFF_CASES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_VIEWS := $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_PINS) $(HANDOFF_LAYOUT) $(HANDOFF_SDCS)
HANDOFF_BUDGETS := $(HANDOFF_CASES:%=$(HANDOFF_WORK)/budgets_%.log)
HANDOFF_VIEWS_SDC := $(HANDOFF_WORK)/$(TOP)_views.sdc
HANDOFF_ENV = THREADS=$(THREADS) BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SESSION := flow/handoff_session.tcl flow/config.tcl

# Views kept in the repository, refreshed from a build by release-views
RELEASE_DIR := views
RELEASE_VIEWS := $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_PINS)

# Mode and corner of a case such as func_ss
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
upper = $(shell echo '$(1)' | tr a-z A-Z)
comma := ,

.PHONY: handoff check-handoff handoff-selftest release-views

# SDCs of an older hand-off set, which held one a mode, are removed first.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_BUDGETS) $(FINAL_DEF)
	$(if $(filter-out $(HANDOFF_SDCS),$(wildcard $(HANDOFF_DIR)/*.sdc)),rm $(filter-out $(HANDOFF_SDCS),$(wildcard $(HANDOFF_DIR)/*.sdc)))
	@$(call check_views,$(HANDOFF_DIR),$(FINAL_DEF),$(HANDOFF_WORK)/check)

check-handoff: $(FINAL_DEF) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/signoff_func_%.tcl)
	@$(call check_views,$(HANDOFF_DIR),$(FINAL_DEF),$(HANDOFF_WORK)/check)

# Copies of the routed layout
$(HANDOFF_LAYOUT): $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The layout tool heads each file that it writes with a line of its own,
# which gives way to one that names the make target.
define first_line
	@head -1 $(1) | grep -q 'generated-by' || { echo "$(1): the first line is not the writer's own"; exit 1; }
	@{ echo '$(2)'; tail -n +2 $(1); } > $@
endef

# Abstract
$(HANDOFF_LEF): $(BACKEND_DIR)/final.odb flow/handoff_lef.tcl flow/config.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_ABSTRACT=$(HANDOFF_WORK)/$(@F) $(PNR) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	$(call first_line,$(HANDOFF_WORK)/$(@F),# Abstract of the routed $(TOP)$(comma) written by make handoff)

# Timing models
# The models are written from the functional constraints without the input
# drivers, because a driving cell on the clock ports is counted into every
# arc of the model (about 25 ps), and the top drives the pins itself.
$(HANDOFF_VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! cmp -s $< $@
	! grep -q '^ *set_driving_cell' $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(BACKEND_DIR)/final.odb $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_VIEWS_SDC) flow/handoff_lib.tcl $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_VIEWS_SDC) HANDOFF_CORNER=$* HANDOFF_MODEL=$(HANDOFF_WORK)/$(@F) \
	  $(PNR) flow/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_WORK)/lib_$*.log
	$(call first_line,$(HANDOFF_WORK)/$(@F),/* Timing model of the routed $(TOP) at $(call upper,$*)$(comma) written by make handoff */)

# Pin order, from the routed DEF
$(HANDOFF_PINS): $(FINAL_DEF) flow/handoff_pins.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff_pins.tcl $< $@

# Constraints that stand alone
# The committed SDCs count port budgets from the block's mean clock arrival
# through the sign-off command's procedures. The routed block is timed under
# them at each corner, a session each, and the hand-off copy of each mode
# and corner takes that corner's arrivals as plain numbers. The routed block
# is then timed under the copy, which must leave no port looser.
$(HANDOFF_WORK)/signoff_%.tcl: $(BACKEND_DIR)/final.odb $(HANDOFF_DIR)/$(TOP).spef $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_timing.tcl $(HANDOFF_SESSION)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC=$(CONSTRAINTS_DIR)/$(TOP)_$(call handoff_mode,$*).sdc HANDOFF_TIMING=$@ \
	  $(PNR) flow/handoff_timing.tcl > $(@:.tcl=.log) 2>&1 \
	  || { rm -f $@; tail -20 $(@:.tcl=.log); exit 1; }
	@grep -h "^handoff" $(@:.tcl=.log)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/signoff_%.tcl $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_sdc.tcl
	tclsh flow/handoff_sdc.tcl $(call handoff_mode,$*) $(CONSTRAINTS_DIR)/$(TOP)_$(call handoff_mode,$*).sdc $< $@

$(HANDOFF_WORK)/handoff_%.tcl: $(HANDOFF_DIR)/$(TOP)_%.sdc $(BACKEND_DIR)/final.odb $(HANDOFF_DIR)/$(TOP).spef flow/handoff_timing.tcl $(HANDOFF_SESSION)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC=$< HANDOFF_TIMING=$@ \
	  $(PNR) flow/handoff_timing.tcl > $(@:.tcl=.log) 2>&1 \
	  || { rm -f $@; tail -20 $(@:.tcl=.log); exit 1; }

.SECONDARY: $(HANDOFF_CASES:%=$(HANDOFF_WORK)/signoff_%.tcl) $(HANDOFF_CASES:%=$(HANDOFF_WORK)/handoff_%.tcl)

$(HANDOFF_WORK)/budgets_%.log: $(HANDOFF_WORK)/signoff_%.tcl $(HANDOFF_WORK)/handoff_%.tcl scripts/check_handoff_budgets.tcl
	@tclsh scripts/check_handoff_budgets.tcl "$(call handoff_mode,$*) at $(call upper,$(call handoff_corner,$*))" $(wordlist 1,2,$^) > $@.new 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL" $@.new; test $$status -eq 0 && mv $@.new $@

# The checks on a set of views
# The text check holds the views to each other, to the die and to the team's
# pin order. Each hand-off SDC is then read alone in a fresh timing session
# with the netlist, and each Liberty model is timed at a top that drives
# every input through the specification's driving cell. Every check runs,
# and the set fails if any one does.
HANDOFF_TIMER = $(PNR)
HANDOFF_CHECK = tclsh scripts/check_handoff.tcl
HANDOFF_SDC_CHECK = CHECK_DESIGN=$(TOP) CHECK_LIBERTY="$(STD_LIBERTY_SS) $(MACRO_LIBERTY_TYP)" \
  $(HANDOFF_TIMER) scripts/check_handoff_sdc.tcl
HANDOFF_MODEL_CHECK = CHECK_DESIGN=$(TOP) CHECK_LIMITS=$(SIGNOFF_LIMITS) $(HANDOFF_TIMER) scripts/check_handoff_models.tcl
HANDOFF_DRIVER_LIBERTY = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(call upper,$(1))_nldm_220122.lib.gz
SIGNOFF_LIMITS := signoff/$(TOP).limits.toml

# Views folder, DEF, log folder; each sub-check by itself, for the self-tests
check_text = $(HANDOFF_CHECK) $(1) $(2) $(TOP)
check_sdc = CHECK_VIEWS=$(1) CHECK_SDC=$(1)/$(TOP)_$(2).sdc $(HANDOFF_SDC_CHECK)
check_model = CHECK_VIEWS=$(1) CHECK_CORNER=$(2) CHECK_WORK=$(3) CHECK_REFERENCE=$(HANDOFF_WORK)/signoff_func_$(2).tcl \
  CHECK_LIBERTY=$(call HANDOFF_DRIVER_LIBERTY,$(2)) $(HANDOFF_MODEL_CHECK)

define check_views
mkdir -p $(3); failed=; \
$(call check_text,$(1),$(2)) > $(3)/text.log 2>&1 || failed="$$failed text"; \
grep -h "^PASS\|^FAIL" $(3)/text.log; \
$(foreach case,$(HANDOFF_CASES),$(call check_sdc,$(1),$(case)) > $(3)/sdc_$(case).log 2>&1 || failed="$$failed sdc_$(case)"; \
  grep -h "^PASS\|^FAIL\|^  " $(3)/sdc_$(case).log;) \
$(foreach corner,$(HANDOFF_CORNERS),$(call check_model,$(1),$(corner),$(3)) > $(3)/model_$(corner).log 2>&1 || failed="$$failed model_$(corner)"; \
  grep -h "^PASS\|^FAIL\|^INFO\|^  " $(3)/model_$(corner).log;) \
if [ -n "$$failed" ]; then echo "hand-off check: failed:$$failed, logs in $(3)"; exit 1; fi; \
echo "hand-off check: views agree, SDCs stand alone, models meet every input"
endef

# Release copies
# The abstract, the models and the pin order are kept in views/ and must
# equal what make handoff builds (the sign-off configuration compares them).
# After a new layout, this target checks the new views and copies them in.
release-views: handoff
	@mkdir -p $(RELEASE_DIR)
	cp $(RELEASE_VIEWS) $(RELEASE_DIR)/
	@for view in $(RELEASE_VIEWS); do cmp $$view $(RELEASE_DIR)/$$(basename $$view) || exit 1; done
	@echo "release views: $(notdir $(RELEASE_VIEWS)) in $(RELEASE_DIR)/"

# The checks against bad views
# Each case links the good views and replaces one of them, and the check
# that the case names must end in a FAIL line: a LEF pin turned around, a
# Liberty pin renamed at the fast corner, a die one site narrower, two pins
# swapped on the north edge, a pin pattern in an SDC that matches nothing,
# the committed SDC in place of the hand-off copy, an input driven by no
# cell, and a scan input's earliest arrival 20 ps sooner at FF.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_CASES := direction liberty size pins unmatched committed driver hold
HANDOFF_SELFTEST_CHECK_direction = $(call check_text,$(HANDOFF_SELFTEST)/direction,$(HANDOFF_SELFTEST)/direction/$(TOP).def)
HANDOFF_SELFTEST_CHECK_liberty = $(call check_text,$(HANDOFF_SELFTEST)/liberty,$(HANDOFF_SELFTEST)/liberty/$(TOP).def)
HANDOFF_SELFTEST_CHECK_size = $(call check_text,$(HANDOFF_SELFTEST)/size,$(HANDOFF_SELFTEST)/size/$(TOP).def)
HANDOFF_SELFTEST_CHECK_pins = $(call check_text,$(HANDOFF_SELFTEST)/pins,$(HANDOFF_SELFTEST)/pins/$(TOP).def)
HANDOFF_SELFTEST_CHECK_unmatched = $(call check_sdc,$(HANDOFF_SELFTEST)/unmatched,func_ss)
HANDOFF_SELFTEST_CHECK_committed = $(call check_sdc,$(HANDOFF_SELFTEST)/committed,func_ss)
HANDOFF_SELFTEST_CHECK_driver = $(call check_model,$(HANDOFF_SELFTEST)/driver,ff,$(HANDOFF_SELFTEST)/driver/work)
HANDOFF_SELFTEST_CHECK_hold = $(call check_model,$(HANDOFF_SELFTEST)/hold,ff,$(HANDOFF_SELFTEST)/hold/work)

handoff-selftest: $(HANDOFF_SELFTEST_CASES:%=$(HANDOFF_SELFTEST)/%.result)

$(HANDOFF_SELFTEST)/%/views: $(HANDOFF_VIEWS) $(FINAL_DEF) $(HANDOFF_WORK)/signoff_func_ff.tcl
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for view in $(abspath $(HANDOFF_VIEWS)); do ln -s $$view $(@D)/; done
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

# ddc_data[3] and ddc_data[4] trade places, offsets and all
$(HANDOFF_SELFTEST)/pins/fault: $(HANDOFF_SELFTEST)/pins/views
	rm $(@D)/$(TOP)_pins.txt
	sed 's/^ddc_data\[3\] /ddc_data[X] /; s/^ddc_data\[4\] /ddc_data[3] /; s/^ddc_data\[X\] /ddc_data[4] /' $(HANDOFF_PINS) > $(@D)/$(TOP)_pins.txt
	! cmp -s $(HANDOFF_PINS) $(@D)/$(TOP)_pins.txt
	@touch $@

$(HANDOFF_SELFTEST)/unmatched/fault: $(HANDOFF_SELFTEST)/unmatched/views
	rm $(@D)/$(TOP)_func_ss.sdc
	sed 's/u_core_rst_sync\.stage\*_q\*/u_core_rst_sync.missing*/' $(HANDOFF_DIR)/$(TOP)_func_ss.sdc > $(@D)/$(TOP)_func_ss.sdc
	! cmp -s $(HANDOFF_DIR)/$(TOP)_func_ss.sdc $(@D)/$(TOP)_func_ss.sdc
	@touch $@

$(HANDOFF_SELFTEST)/committed/fault: $(HANDOFF_SELFTEST)/committed/views
	rm $(@D)/$(TOP)_func_ss.sdc
	cp $(SDC_FUNC) $(@D)/$(TOP)_func_ss.sdc
	@touch $@

$(HANDOFF_SELFTEST)/driver/fault: $(HANDOFF_SELFTEST)/driver/views
	rm $(@D)/$(TOP)_func_ff.sdc
	sed '/^set_driving_cell /d' $(HANDOFF_DIR)/$(TOP)_func_ff.sdc > $(@D)/$(TOP)_func_ff.sdc
	! cmp -s $(HANDOFF_DIR)/$(TOP)_func_ff.sdc $(@D)/$(TOP)_func_ff.sdc
	@touch $@

$(HANDOFF_SELFTEST)/hold/fault: $(HANDOFF_SELFTEST)/hold/views
	rm $(@D)/$(TOP)_func_ff.sdc
	awk '/^set_input_delay .* -min .*\[get_ports \{scan_in\[5\]\}\]$$/ {for (i = 1; i < NF; i++) if ($$i == "-min") {$$(i + 1) -= 20; break}} {print}' \
	  $(HANDOFF_DIR)/$(TOP)_func_ff.sdc > $(@D)/$(TOP)_func_ff.sdc
	! cmp -s $(HANDOFF_DIR)/$(TOP)_func_ff.sdc $(@D)/$(TOP)_func_ff.sdc
	@touch $@

$(HANDOFF_SELFTEST)/%.result: $(HANDOFF_SELFTEST)/%/fault scripts/check_handoff.tcl scripts/check_handoff_sdc.tcl scripts/check_handoff_models.tcl FORCE
	@rm -f $@
	@$(HANDOFF_SELFTEST_CHECK_$*) > $(HANDOFF_SELFTEST)/$*.log 2>&1; \
	  status=$$?; \
	  test $$status -ne 0 && grep -q "^FAIL" $(HANDOFF_SELFTEST)/$*.log \
	    || { echo "hand-off self-test $*: exit $$status, expected a FAIL line"; tail -5 $(HANDOFF_SELFTEST)/$*.log; exit 1; }
	@grep -m 1 "^FAIL" $(HANDOFF_SELFTEST)/$*.log | sed 's/^/hand-off self-test $*: /' | tee $@
