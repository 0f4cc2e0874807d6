.PHONY: handoff

# HAND-OFF VIEWS
# Every view of both levels in one folder, from their final databases, with
# a manifest. Each step is one openroad or sta session, so the folder is
# built one step at a time.
HANDOFF_BUILD ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SLICE_LIB = $(HANDOFF_BUILD)/htf_slice_%CORNER%.lib
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_BUILD) SLICE_BUILD=$(SLICE_BUILD) TOP_BUILD=$(TOP_BUILD) \
  SLICE_LIB=$(HANDOFF_SLICE_LIB) THREADS=$(THREADS)
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
HANDOFF_COMMON := flow/common/kit.tcl flow/common/openroad.tcl flow/common/report.tcl
STA ?= sta -no_init -no_splash -threads $(THREADS)

HANDOFF_FILES = $(addprefix $(HANDOFF_BUILD)/, \
  htf_slice.gds htf_top.gds htf_slice.lef htf_top.lef \
  $(foreach level,htf_slice htf_top,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)) \
  htf_slice.v htf_slice_pg.v htf_top.v htf_top_pg.v htf_slice.spef htf_top.spef \
  $(foreach level,htf_slice htf_top,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
  partition_budgets.rst bus_plan.rst \
  $(foreach corner,$(HANDOFF_CORNERS),reports/htf_top_view_$(corner).txt) reports/htf_top_lef.txt)

handoff: $(HANDOFF_BUILD)/MANIFEST.tsv
.NOTPARALLEL: $(HANDOFF_BUILD)/MANIFEST.tsv

# INPUTS FROM THE FLOW
# The final databases and the partition's views are hashed, never made, so
# that make handoff runs no stage of the flow and writes nothing into the
# levels' build folders. A step is redone when the content of its inputs
# changes; a missing input fails.
HANDOFF_INPUT = $(HANDOFF_BUILD)/inputs/$(1).stamp
HANDOFF_INPUT_slice_gds = $(SLICE_BUILD)/final.gds
HANDOFF_INPUT_slice_lef = $(SLICE_BUILD)/htf_slice.lef
HANDOFF_INPUT_slice_odb = $(SLICE_BUILD)/final.odb
HANDOFF_INPUT_slice_spef = $(SLICE_BUILD)/final.spef
HANDOFF_INPUT_top_gds = $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def
HANDOFF_INPUT_top_odb = $(TOP_BUILD)/final.odb
HANDOFF_INPUT_top_spef = $(TOP_BUILD)/final.spef
HANDOFF_INPUT_slice_lib_SS = $(SLICE_BUILD)/htf_slice_SS.lib
HANDOFF_INPUT_slice_lib_TT = $(SLICE_BUILD)/htf_slice_TT.lib
HANDOFF_INPUT_slice_lib_FF = $(SLICE_BUILD)/htf_slice_FF.lib

.PRECIOUS: $(HANDOFF_BUILD)/inputs/%.stamp
$(HANDOFF_BUILD)/inputs/%.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_INPUT_$*)

# COPIES
# The partition's views as its flow wrote them, one extraction for each
# level, and the budget and bus plan tables of the documents. A copy takes
# its name only when complete.
HANDOFF_COPY = $(call run_stage,cp $(1) $(2).new && mv $(2).new $(2),$(HANDOFF_LOGS)/$(3).log)

$(HANDOFF_BUILD)/htf_slice.gds: $(call HANDOFF_INPUT,slice_gds)
	$(call HANDOFF_COPY,$(SLICE_BUILD)/final.gds,$@,copy_slice_gds)
$(HANDOFF_BUILD)/htf_slice.lef: $(call HANDOFF_INPUT,slice_lef)
	$(call HANDOFF_COPY,$(SLICE_BUILD)/htf_slice.lef,$@,copy_slice_lef)
$(HANDOFF_BUILD)/htf_slice_%.lib: $(call HANDOFF_INPUT,slice_lib_%)
	$(call HANDOFF_COPY,$(SLICE_BUILD)/htf_slice_$*.lib,$@,copy_slice_lib_$*)
$(HANDOFF_BUILD)/htf_slice.spef: $(call HANDOFF_INPUT,slice_spef)
	$(call HANDOFF_COPY,$(SLICE_BUILD)/final.spef,$@,copy_slice_spef)
$(HANDOFF_BUILD)/htf_top.spef: $(call HANDOFF_INPUT,top_spef)
	$(call HANDOFF_COPY,$(TOP_BUILD)/final.spef,$@,copy_top_spef)
$(HANDOFF_BUILD)/partition_budgets.rst: doc/partition_budgets_table.rst
	$(call HANDOFF_COPY,$<,$@,copy_budgets)
$(HANDOFF_BUILD)/bus_plan.rst: doc/bus_plan_table.rst
	$(call HANDOFF_COPY,$<,$@,copy_bus_plan)

# TOP GDS
# The outline becomes the L, and the notch must hold no shape.
$(HANDOFF_BUILD)/htf_top.gds: $(call HANDOFF_INPUT,top_gds) flow/handoff/top_gds.py
	$(call run_stage,$(KLAYOUT_PYTHON) flow/handoff/top_gds.py $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def \
	  $(KIT_LAYOUT_TECH) $@,$(HANDOFF_LOGS)/top_gds.log)
	@grep -E "^(PASS|outline|dropped)" $(HANDOFF_LOGS)/top_gds.log

# TOP ABSTRACT
# Written from the database and read back into a fresh session.
$(HANDOFF_BUILD)/htf_top.lef $(HANDOFF_BUILD)/reports/htf_top_lef.txt &: $(call HANDOFF_INPUT,top_odb) \
  flow/handoff/abstract.tcl flow/handoff/abstract_check.tcl flow/top/config.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_BUILD)/scratch $(HANDOFF_BUILD)/reports
	@rm -f $(HANDOFF_BUILD)/htf_top.lef
	$(call run_stage,BUILD_DIR=$(TOP_BUILD) OUT=$(HANDOFF_BUILD)/scratch/htf_top.lef \
	  EXPECTED=$(HANDOFF_BUILD)/scratch/htf_top_lef_expected.txt THREADS=$(THREADS) \
	  $(OPENROAD) -exit flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/top_abstract.log)
	$(call run_stage,LEF=$(HANDOFF_BUILD)/scratch/htf_top.lef EXPECTED=$(HANDOFF_BUILD)/scratch/htf_top_lef_expected.txt \
	  LISTING=$(HANDOFF_BUILD)/reports/htf_top_lef.txt THREADS=$(THREADS) \
	  $(OPENROAD) -exit flow/handoff/abstract_check.tcl,$(HANDOFF_LOGS)/top_abstract_check.log)
	@grep "^PASS" $(HANDOFF_LOGS)/top_abstract_check.log
	@cp $(HANDOFF_BUILD)/scratch/htf_top.lef $(HANDOFF_BUILD)/htf_top.lef

# TOP TIMING VIEWS
# One session a corner, with the partition's view of that corner.
$(HANDOFF_BUILD)/htf_top_%.lib $(HANDOFF_BUILD)/reports/htf_top_view_%.txt: $(call HANDOFF_INPUT,top_odb) \
  $(call HANDOFF_INPUT,top_spef) $(HANDOFF_BUILD)/htf_slice_%.lib flow/handoff/timing_view.tcl $(TOP_FUNC_SDC) \
  flow/top/config.tcl $(HANDOFF_COMMON)
	@rm -f $(HANDOFF_BUILD)/htf_top_$*.lib
	$(call run_stage,$(HANDOFF_ENV) CORNER=$* $(OPENROAD) -exit flow/handoff/timing_view.tcl,$(HANDOFF_LOGS)/top_view_$*.log)
	@grep "^$* " $(HANDOFF_BUILD)/reports/htf_top_view_$*.txt

# NETLISTS
HANDOFF_NETLIST = BUILD_DIR=$(1) OUT=$(2) SUPPLY_PINS=$(3) THREADS=$(THREADS) $(OPENROAD) -exit flow/handoff/netlist.tcl

$(HANDOFF_BUILD)/htf_slice.v: $(call HANDOFF_INPUT,slice_odb) flow/handoff/netlist.tcl
	$(call run_stage,$(call HANDOFF_NETLIST,$(SLICE_BUILD),$@,0),$(HANDOFF_LOGS)/slice_netlist.log)
$(HANDOFF_BUILD)/htf_slice_pg.v: $(call HANDOFF_INPUT,slice_odb) flow/handoff/netlist.tcl
	$(call run_stage,$(call HANDOFF_NETLIST,$(SLICE_BUILD),$@,1),$(HANDOFF_LOGS)/slice_netlist_pg.log)
$(HANDOFF_BUILD)/htf_top.v: $(call HANDOFF_INPUT,top_odb) flow/handoff/netlist.tcl
	$(call run_stage,$(call HANDOFF_NETLIST,$(TOP_BUILD),$@,0),$(HANDOFF_LOGS)/top_netlist.log)
$(HANDOFF_BUILD)/htf_top_pg.v: $(call HANDOFF_INPUT,top_odb) flow/handoff/netlist.tcl
	$(call run_stage,$(call HANDOFF_NETLIST,$(TOP_BUILD),$@,1),$(HANDOFF_LOGS)/top_netlist_pg.log)

# CONSTRAINTS BY MODE
# Written from a session with the final database, so that the port budgets
# count from this layout's clock arrival, and read back into sta with the
# level's netlist before they take their place.
HANDOFF_SDC = LEVEL=$(1) MODE=$(2) BUILD_DIR=$(3) OUT=$(HANDOFF_BUILD)/scratch/$(1)_$(2).sdc $(HANDOFF_ENV) \
  $(OPENROAD) -exit flow/handoff/sdc.tcl
HANDOFF_SDC_CHECK = LEVEL=$(1) SDC=$(HANDOFF_BUILD)/scratch/$(1)_$(2).sdc COPY=$(HANDOFF_BUILD)/scratch/$(1)_$(2)_read_back.sdc \
  NETLIST=$(HANDOFF_BUILD)/$(1).v $(HANDOFF_ENV) $(STA) -exit flow/handoff/sdc_check.tcl
HANDOFF_SDC_INPUTS = flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl $(HANDOFF_COMMON)

$(HANDOFF_BUILD)/htf_slice_%.sdc: $(call HANDOFF_INPUT,slice_odb) $(call HANDOFF_INPUT,slice_spef) constraints/htf_slice_%.sdc \
  $(HANDOFF_BUILD)/htf_slice.v flow/slice/config.tcl $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_BUILD)/scratch
	@rm -f $@
	$(call run_stage,$(call HANDOFF_SDC,htf_slice,$*,$(SLICE_BUILD)),$(HANDOFF_LOGS)/slice_sdc_$*.log)
	$(call run_stage,$(call HANDOFF_SDC_CHECK,htf_slice,$*),$(HANDOFF_LOGS)/slice_sdc_$*_check.log)
	@grep "^PASS" $(HANDOFF_LOGS)/slice_sdc_$*_check.log
	@cp $(HANDOFF_BUILD)/scratch/htf_slice_$*.sdc $@

$(HANDOFF_BUILD)/htf_top_%.sdc: $(call HANDOFF_INPUT,top_odb) $(call HANDOFF_INPUT,top_spef) constraints/htf_top_%.sdc \
  $(HANDOFF_BUILD)/htf_top.v $(HANDOFF_BUILD)/htf_slice_SS.lib $(HANDOFF_BUILD)/htf_slice_FF.lib \
  flow/top/config.tcl $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_BUILD)/scratch
	@rm -f $@
	$(call run_stage,$(call HANDOFF_SDC,htf_top,$*,$(TOP_BUILD)),$(HANDOFF_LOGS)/top_sdc_$*.log)
	$(call run_stage,$(call HANDOFF_SDC_CHECK,htf_top,$*),$(HANDOFF_LOGS)/top_sdc_$*_check.log)
	@grep "^PASS" $(HANDOFF_LOGS)/top_sdc_$*_check.log
	@cp $(HANDOFF_BUILD)/scratch/htf_top_$*.sdc $@

# MANIFEST
# Rewritten when a file, the commit or the run's name changes.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

$(HANDOFF_BUILD)/manifest.stamp: FORCE
	@$(STAMP) $@ -- "commit $(HANDOFF_COMMIT)" "run $(RUN_NAME)"

$(HANDOFF_BUILD)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_BUILD)/manifest.stamp flow/handoff/manifest.py
	$(call run_stage,$(PYTHON) flow/handoff/manifest.py $@ "$(RUN_NAME)" $(HANDOFF_FILES),$(HANDOFF_LOGS)/manifest.log)
	@tail -1 $(HANDOFF_LOGS)/manifest.log
