.PHONY: flat-timing flat-timing-bad partition-budgets partition-budgets-bad bus-plan bus-plan-bad

# FLAT TIMING
# Both levels' routed netlists with their extracted parasitics in one sta
# session for each mode and corner, every partition copy annotated by its
# path. A run keeps its report, log and port times in build/flat. Its
# verdict is read again by flat-timing, so a failed run fails every time.
STA ?= sta -no_init -no_splash -threads $(THREADS)
TCLSH ?= tclsh
FLAT_BUILD ?= build/flat
FLAT_TOP ?= $(TOP_BUILD)
FLAT_SLICE ?= $(SLICE_BUILD)
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_INPUTS = $(FLAT_TOP)/final.v $(FLAT_TOP)/final.spef $(FLAT_SLICE)/final.v $(FLAT_SLICE)/final.spef
FLAT_SCRIPTS := scripts/flat_timing.tcl flow/common/kit.tcl constraints/htf_top_func.sdc constraints/htf_top_shift.sdc
FLAT_TIMING = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3).rpt FLAT_PORTS=$(3).ports FLAT_CASE=$(4) \
  FLAT_TOP_NETLIST=$(FLAT_TOP)/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/final.spef \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE)/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE)/final.spef \
  $(STA) -exit scripts/flat_timing.tcl > $(3).log 2>&1

$(FLAT_BUILD)/flat.stamp: $(FLAT_INPUTS) FORCE
	@$(STAMP) $@ $(FLAT_INPUTS) $(FLAT_SCRIPTS)

$(FLAT_BUILD)/%.log: $(FLAT_BUILD)/flat.stamp
	@rm -f $(FLAT_BUILD)/$*.rpt $(FLAT_BUILD)/$*.ports
	@start=$$(date +%s); \
	run=$*; $(call FLAT_TIMING,$${run%_*},$${run#*_},$(FLAT_BUILD)/$*,) || true; \
	echo "$*: $$(( $$(date +%s) - start )) s"

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).log)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  log=$(FLAT_BUILD)/$$run.log; \
	  grep -E "^(func|shift) .*: setup|^run time" $$log | tr '\n' ' '; echo; \
	  if grep -q "^PASS" $$log; then :; \
	  elif grep -q "^FAIL" $$log; then grep "^FAIL" $$log; failed=1; \
	  else echo "$$run: no verdict (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# The check must fail on a clock period tightened below what the layout
# meets, and on a shift mode that holds scan_en.
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/cases
	@$(call FLAT_TIMING,func,SS,$(FLAT_BUILD)/cases/flat_tight_clock,tests/cases/flat_tight_clock.sdc) \
	  && { echo "flat timing passed a clock of 800 ps"; exit 1; } || true
	@log=$(FLAT_BUILD)/cases/flat_tight_clock.log; \
	if grep -q "^FAIL: .*negative slack" $$log; then \
	  echo "flat timing failed as expected: $$(grep '^func' $$log)"; \
	else \
	  tail -5 $$log; echo "flat timing failed for another reason"; exit 1; \
	fi
	@$(call FLAT_TIMING,shift,SS,$(FLAT_BUILD)/cases/flat_scan_enable_held,tests/cases/flat_scan_enable_held.tcl) \
	  && { echo "flat timing passed a shift mode that holds scan_en"; exit 1; } || true
	@log=$(FLAT_BUILD)/cases/flat_scan_enable_held.log; \
	if grep -q "^FAIL: .*section scan enable: no timed" $$log; then \
	  echo "flat timing failed as expected: $$(grep -o 'section scan enable: [^,]*' $$log)"; \
	else \
	  tail -5 $$log; echo "flat timing failed for another reason"; exit 1; \
	fi

# PARTITION BUDGETS
# The top-side delay of every partition port in every copy, from the flat
# runs, against the partition's own budgets. The table in the documents is
# written from it.
PARTITION_BUDGETS = BUDGET_FLAT_DIR=$(FLAT_BUILD) BUDGET_TOP_DEF=$(FLAT_TOP)/final.def BUDGET_TABLE=$(1) \
  BUDGET_CASE=$(2) $(TCLSH) scripts/partition_budgets.tcl

partition-budgets: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).log) $(FLAT_TOP)/final.def
	$(call run_stage,$(call PARTITION_BUDGETS,doc/partition_budgets_table.rst,),$(FLAT_BUILD)/partition_budgets.log)
	@grep -E "^least margin|^PASS" $(FLAT_BUILD)/partition_budgets.log

# The check must fail when the vote word's input budget is tightened below
# what the top gives it.
partition-budgets-bad: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).log) $(FLAT_TOP)/final.def
	@mkdir -p $(FLAT_BUILD)/cases
	@log=$(FLAT_BUILD)/cases/budget_tight_vote.log; \
	if $(call PARTITION_BUDGETS,$(FLAT_BUILD)/cases/budget_tight_vote.rst,tests/cases/budget_tight_vote.sdc) > $$log 2>&1; then \
	  echo "the budget check passed a vote word budget of 60 ps"; exit 1; \
	elif grep -q "^FAIL: func .* vote_word setup: .* over the budget of 60 ps" $$log; then \
	  echo "budget check failed as expected: $$(grep -c '^FAIL: func .* vote_word setup: .* of 60 ps' $$log) copies over the vote word budget"; \
	else \
	  tail -5 $$log; echo "the budget check failed for another reason"; exit 1; \
	fi

# BUS PLAN
# The table of stations and hops in the bus plan is generated from the
# routed top.
BUS_PLAN = BUS_PLAN_DB=$(FLAT_TOP)/final.odb BUS_PLAN_SPEF=$(FLAT_TOP)/final.spef BUS_PLAN_TABLE=$(1) \
  BUS_PLAN_CASE=$(2) SLICE_LIB=$(TOP_SLICE_LIB) THREADS=$(THREADS) $(OPENROAD) -exit scripts/bus_plan.tcl

bus-plan: $(FLAT_TOP)/final.odb $(FLAT_TOP)/final.spef $(TOP_SLICE_LIBS) scripts/bus_plan.tcl
	$(call run_stage,$(call BUS_PLAN,doc/bus_plan_table.rst,),build/busplan/bus_plan.log)
	@grep -E "^longest|^worst|^PASS" build/busplan/bus_plan.log

# The check must fail on a layout without the hub station.
bus-plan-bad: $(FLAT_TOP)/final.odb $(FLAT_TOP)/final.spef $(TOP_SLICE_LIBS) scripts/bus_plan.tcl
	@mkdir -p build/busplan
	@log=build/busplan/bus_plan_missing_station.log; \
	if $(call BUS_PLAN,build/busplan/bus_plan_missing_station.rst,tests/cases/bus_plan_missing_station.tcl) > $$log 2>&1; then \
	  echo "the bus plan passed a layout without the hub station"; exit 1; \
	elif grep -q "^FAIL: station hub station missing" $$log; then \
	  echo "bus plan failed as expected: $$(grep -m1 '^FAIL' $$log)"; \
	else \
	  tail -5 $$log; echo "the bus plan failed for another reason"; exit 1; \
	fi
