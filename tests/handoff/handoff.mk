.PHONY: handoff-check handoff-check-bad

# HAND-OFF READ-BACK
# The top's hand-off views are read back against each other and against the
# layout: pin names and places in the abstract, GDS and netlists, then the
# port slacks of the timing view under a chip-level wrapper against the flat
# run of both levels at every corner, in func mode only. Each session keeps
# its log and port slacks in HANDOFF_CHECK_BUILD; the comparisons run every
# time.
HANDOFF_BUILD ?= build/handoff
HANDOFF_CHECK_BUILD ?= build/handoff_check
HANDOFF_CHECK_CORNERS := SS TT FF
HANDOFF_CHECK_SCRIPTS := scripts/handoff_check.tcl flow/common/kit.tcl
HANDOFF_CHECK_LOGS = $(HANDOFF_CHECK_BUILD)/logs
HANDOFF_CHECK_SLACKS = $(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(foreach run,top derived view flat,$(HANDOFF_CHECK_BUILD)/$(run)_$(corner).slacks))

HANDOFF_CHECK_NAMES = $(KLAYOUT_PYTHON) scripts/handoff_check.py --design htf_top --lef $(1) \
  --gds $(HANDOFF_BUILD)/htf_top.gds --netlist $(HANDOFF_BUILD)/htf_top.v --pg-netlist $(HANDOFF_BUILD)/htf_top_pg.v \
  --tech $(KIT_LAYOUT_TECH)
HANDOFF_CHECK_STEP = HANDOFF_STEP=$(1) HANDOFF_WORK=$(HANDOFF_CHECK_BUILD) HANDOFF_CORNER=$(2) THREADS=$(THREADS)
HANDOFF_CHECK_COMPARE = HANDOFF_STEP=compare HANDOFF_WORK=$(HANDOFF_CHECK_BUILD) HANDOFF_CORNERS="$(1)" \
  HANDOFF_VIEW_DIR=$(2) $(TCLSH) scripts/handoff_check.tcl

# INPUTS
# The views and the top's database are hashed, never made, so that the
# check runs no step of the flow or of the hand-off. A missing input fails.
HANDOFF_CHECK_INPUT = $(HANDOFF_CHECK_BUILD)/inputs/$(1).stamp
HANDOFF_CHECK_INPUT_top = $(TOP_BUILD)/final.odb $(HANDOFF_BUILD)/htf_slice_$(1).lib $(HANDOFF_BUILD)/htf_top.spef \
  constraints/htf_top_func.sdc $(HANDOFF_CHECK_SCRIPTS)
HANDOFF_CHECK_INPUT_view = $(HANDOFF_BUILD)/htf_top_$(1).lib $(HANDOFF_BUILD)/htf_top.v $(HANDOFF_CHECK_SCRIPTS)
HANDOFF_CHECK_INPUT_flat = $(HANDOFF_BUILD)/htf_top.v $(HANDOFF_BUILD)/htf_slice.v $(HANDOFF_BUILD)/htf_top.spef \
  $(HANDOFF_BUILD)/htf_slice.spef $(HANDOFF_CHECK_SCRIPTS)

# The stamps and the chip-level SDCs stay between runs.
.SECONDARY: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_BUILD)/chip_func_$(corner).sdc \
  $(call HANDOFF_CHECK_INPUT,top_$(corner)) $(call HANDOFF_CHECK_INPUT,view_$(corner))) $(call HANDOFF_CHECK_INPUT,flat)
$(HANDOFF_CHECK_BUILD)/inputs/top_%.stamp: FORCE
	@$(STAMP) $@ $(call HANDOFF_CHECK_INPUT_top,$*)
$(HANDOFF_CHECK_BUILD)/inputs/view_%.stamp: FORCE
	@$(STAMP) $@ $(call HANDOFF_CHECK_INPUT_view,$*)
$(HANDOFF_CHECK_BUILD)/inputs/flat.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_CHECK_INPUT_flat)

# TOP ALONE
# The top with the partition's view, under the top's SDC, which also gives
# the chip-level SDC of the corner; then under that SDC, which must give the
# same slacks.
HANDOFF_CHECK_TOP = $(call HANDOFF_CHECK_STEP,top,$(1)) HANDOFF_TOP_DB=$(TOP_BUILD)/final.odb \
  HANDOFF_SLICE_LIB=$(HANDOFF_BUILD)/htf_slice_$(1).lib HANDOFF_TOP_SPEF=$(HANDOFF_BUILD)/htf_top.spef

$(HANDOFF_CHECK_BUILD)/top_%.slacks $(HANDOFF_CHECK_BUILD)/chip_func_%.sdc &: $(call HANDOFF_CHECK_INPUT,top_%)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@rm -f $(HANDOFF_CHECK_BUILD)/top_$*.slacks $(HANDOFF_CHECK_BUILD)/chip_func_$*.sdc
	$(call run_stage,$(call HANDOFF_CHECK_TOP,$*) HANDOFF_SDC=constraints/htf_top_func.sdc \
	  HANDOFF_CHIP_SDC=$(HANDOFF_CHECK_BUILD)/chip_func_$*.sdc HANDOFF_SLACKS=$(HANDOFF_CHECK_BUILD)/top_$*.slacks \
	  $(OPENROAD) -exit scripts/handoff_check.tcl,$(HANDOFF_CHECK_LOGS)/top_$*.log)

$(HANDOFF_CHECK_BUILD)/derived_%.slacks: $(HANDOFF_CHECK_BUILD)/chip_func_%.sdc $(call HANDOFF_CHECK_INPUT,top_%)
	@rm -f $@
	$(call run_stage,$(call HANDOFF_CHECK_TOP,$*) HANDOFF_SDC=$< HANDOFF_SLACKS=$@ \
	  $(OPENROAD) -exit scripts/handoff_check.tcl,$(HANDOFF_CHECK_LOGS)/derived_$*.log)

# VIEW AND FLAT
# One flat session at a time, since each takes several GB.
HANDOFF_CHECK_VIEW = $(call HANDOFF_CHECK_STEP,view,$(1)) HANDOFF_TOP_LIB=$(2) \
  HANDOFF_TOP_NETLIST=$(HANDOFF_BUILD)/htf_top.v HANDOFF_CHIP_SDC=$(HANDOFF_CHECK_BUILD)/chip_func_$(1).sdc \
  HANDOFF_SLACKS=$(3) $(STA) -exit scripts/handoff_check.tcl

$(HANDOFF_CHECK_BUILD)/view_%.slacks: $(HANDOFF_CHECK_BUILD)/chip_func_%.sdc $(call HANDOFF_CHECK_INPUT,view_%)
	@rm -f $@
	$(call run_stage,$(call HANDOFF_CHECK_VIEW,$*,$(HANDOFF_BUILD)/htf_top_$*.lib,$@),$(HANDOFF_CHECK_LOGS)/view_$*.log)

$(HANDOFF_CHECK_BUILD)/flat_%.slacks: $(HANDOFF_CHECK_BUILD)/chip_func_%.sdc $(call HANDOFF_CHECK_INPUT,flat)
	@rm -f $@
	$(call run_stage,$(call HANDOFF_CHECK_STEP,flat,$*) HANDOFF_TOP_NETLIST=$(HANDOFF_BUILD)/htf_top.v \
	  HANDOFF_SLICE_NETLIST=$(HANDOFF_BUILD)/htf_slice.v HANDOFF_TOP_SPEF=$(HANDOFF_BUILD)/htf_top.spef \
	  HANDOFF_SLICE_SPEF=$(HANDOFF_BUILD)/htf_slice.spef HANDOFF_CHIP_SDC=$< HANDOFF_SLACKS=$@ \
	  flock $(HANDOFF_CHECK_BUILD)/flat.lock $(STA) -exit scripts/handoff_check.tcl,$(HANDOFF_CHECK_LOGS)/flat_$*.log)

handoff-check: $(HANDOFF_CHECK_SLACKS)
	$(call run_check,names and places of the pins,$(call HANDOFF_CHECK_NAMES,$(HANDOFF_BUILD)/htf_top.lef))
	$(call run_check,port slacks of the timing views against the flat run,$(call HANDOFF_CHECK_COMPARE,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_BUILD)))

# BAD INPUTS
# The check must fail on an abstract with one pin renamed, and on the slow
# view put in place of the fast one.
handoff-check-bad: $(HANDOFF_CHECK_BUILD)/flat_FF.slacks $(HANDOFF_CHECK_BUILD)/top_FF.slacks \
  $(HANDOFF_CHECK_BUILD)/derived_FF.slacks
	@mkdir -p $(HANDOFF_CHECK_BUILD)/cases
	@sed -f tests/cases/handoff_renamed_pin.sed $(HANDOFF_BUILD)/htf_top.lef > $(HANDOFF_CHECK_BUILD)/cases/htf_top_renamed_pin.lef
	@log=$(HANDOFF_CHECK_BUILD)/cases/renamed_pin.log; \
	if $(call HANDOFF_CHECK_NAMES,$(HANDOFF_CHECK_BUILD)/cases/htf_top_renamed_pin.lef) > $$log 2>&1; then \
	  echo "the names check passed an abstract with a renamed pin"; exit 1; \
	elif grep -q "^FAIL: 1 of the LEF signal pins missing in the netlist ports: track_out_data_5$$" $$log; then \
	  echo "names check failed as expected: $$(grep -m1 '^FAIL' $$log)"; \
	else \
	  tail -5 $$log; echo "the names check failed for another reason"; exit 1; \
	fi
	@log=$(HANDOFF_CHECK_BUILD)/cases/swapped_view.log; \
	if $(call HANDOFF_CHECK_VIEW,FF,$(HANDOFF_BUILD)/htf_top_SS.lib,$(HANDOFF_CHECK_BUILD)/cases/view_FF.slacks) > $$log 2>&1 \
	  && $(call HANDOFF_CHECK_COMPARE,FF,$(HANDOFF_CHECK_BUILD)/cases) >> $$log 2>&1; then \
	  echo "the timing check passed the SS view in place of the FF one"; exit 1; \
	elif grep -q "^FAIL: .* port slacks of the view disagree with the flat run" $$log; then \
	  echo "timing check failed as expected: $$(grep '^FAIL: .* disagree' $$log)"; \
	else \
	  tail -5 $$log; echo "the timing check failed for another reason"; exit 1; \
	fi
