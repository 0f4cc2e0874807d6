.PHONY: top-synth top-place top-image ci-top early-top

# TOP
# The partitions enter as the abstract written by the partition flow. Until
# its timing views exist, the top times the partitions by a view made from
# the abstract and the partition's port budgets.
TOP_BUILD ?= build/htf_top
TOP_DESIGN := designs/htf_top.json
TOP_RTL ?= $(call design_files,$(TOP_DESIGN))
TOP_FUNC_SDC := constraints/htf_top_func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/htf_top_shift.sdc
TOP_SLICE_LEF ?= $(SLICE_BUILD)/htf_slice.lef
TOP_SLICE_LIB ?= $(TOP_BUILD)/htf_slice_budget.lib
TOP_COMMON := flow/common/kit.tcl flow/common/openroad.tcl
TOP_ENV := BUILD_DIR=$(TOP_BUILD) THREADS=$(THREADS) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)
TOP_VIEWS = $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

top-synth: $(TOP_BUILD)/synth.v
top-place: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png

$(TOP_BUILD)/htf_slice_budget.lib: $(TOP_SLICE_LEF) flow/top/slice_budget_lib.tcl
	$(call run_stage,SLICE_LEF=$(TOP_SLICE_LEF) OUT_LIB=$@ $(OPENROAD) -exit flow/top/slice_budget_lib.tcl,$(TOP_BUILD)/logs/0_slice_budget.log)

$(TOP_BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/top/synth.tcl $(TOP_COMMON) -- "rtl $(TOP_RTL)"
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call run_stage,$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/top/synth.tcl,$(TOP_BUILD)/logs/1_synth.log)
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/synth_stat.txt | tail -2

$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/synth.v FORCE
	@$(STAMP) $@ $(TOP_BUILD)/synth.v $(TOP_SLICE_LEF) flow/top/scan.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/scan.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/scan.tcl,$(TOP_BUILD)/logs/1_scan.log)

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_scan.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/1_scan.odb flow/top/floorplan.tcl $(TOP_COMMON)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON)
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

$(TOP_BUILD)/global_place.stamp: $(TOP_BUILD)/3_pdn.odb $(TOP_SLICE_LIB) FORCE
	@$(STAMP) $@ $(TOP_BUILD)/3_pdn.odb $(TOP_VIEWS) flow/top/global_place.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/global_place.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/global_place.tcl,$(TOP_BUILD)/logs/4_global_place.log)

$(TOP_BUILD)/scan_stitch.stamp: $(TOP_BUILD)/4_global_place.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/4_global_place.odb flow/top/scan_stitch.tcl $(TOP_COMMON)
$(TOP_BUILD)/5_scan_stitch.odb: $(TOP_BUILD)/scan_stitch.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/scan_stitch.tcl,$(TOP_BUILD)/logs/5_scan_stitch.log)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/5_scan_stitch.odb $(TOP_SLICE_LIB) FORCE
	@$(STAMP) $@ $(TOP_BUILD)/5_scan_stitch.odb $(TOP_VIEWS) flow/top/place.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.def &: $(TOP_BUILD)/place.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/place.tcl,$(TOP_BUILD)/logs/6_place.log)
	@cat $(TOP_BUILD)/reports/place_summary.txt
	@head -12 $(TOP_BUILD)/reports/place_stages_before_repair.txt

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/top/picture.py
	SLICE_LEF=$(TOP_SLICE_LEF) $(KLAYOUT_PYTHON) flow/top/picture.py $< $@

# TOP CHECKS
TOP_CHECK = CHECK=$(1) CHECK_DB=$(TOP_BUILD)/placed.odb CHECK_MACROS=fakeram_256x64 \
  CHECK_LIBS=$(TOP_SLICE_LIB) $(2) $(OPENROAD) -exit flow/common/check.tcl

early-top: $(TOP_BUILD)/placed.odb
	signoff run signoff/htf_top.toml --early $<

ci-top: $(TOP_BUILD)/placed.odb
	$(call run_check,functional constraints,$(call TOP_CHECK,constraints,CHECK_SDC=$(TOP_FUNC_SDC)))
	$(call run_check,shift constraints,$(call TOP_CHECK,constraints,CHECK_SDC=constraints/htf_top_shift.sdc CHECK_ENDPOINTS=0))
	$(call run_check,macros,$(call TOP_CHECK,macros))
	$(call run_check,supply,$(call TOP_CHECK,supply))
