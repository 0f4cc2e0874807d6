include flow/common/kit.mk

.PHONY: all ci slice-synth slice-place slice-global-route slice-views ci-slice early-slice check-slice-floorplan check-slice-cases
all: slice-place
ci: ci-slice

# PARTITION
SLICE_BUILD ?= build/htf_slice
SLICE_DESIGN := designs/htf_slice.json
SLICE_RTL ?= $(call design_files,$(SLICE_DESIGN))
SLICE_FUNC_SDC := constraints/htf_slice_func.sdc
SLICE_SHIFT_SDC := constraints/htf_slice_shift.sdc
SLICE_COMMON := flow/common/kit.tcl flow/common/openroad.tcl flow/slice/config.tcl
SLICE_ENV := BUILD_DIR=$(SLICE_BUILD) THREADS=$(THREADS)

slice-synth: $(SLICE_BUILD)/synth.v
slice-place: $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/placed.png
slice-global-route: $(SLICE_BUILD)/7_global_route.odb
slice-views: $(SLICE_BUILD)/htf_slice.lef

$(SLICE_BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) flow/slice/synth.tcl $(SLICE_COMMON) -- "rtl $(SLICE_RTL)"
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	$(call run_stage,$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/slice/synth.tcl,$(SLICE_BUILD)/logs/1_synth.log)
	@grep -E "Number of cells|Chip area" $(SLICE_BUILD)/synth_stat.txt | tail -2

$(SLICE_BUILD)/scan.stamp: $(SLICE_BUILD)/synth.v FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/synth.v flow/slice/scan.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/1_scan.odb: $(SLICE_BUILD)/scan.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/scan.tcl,$(SLICE_BUILD)/logs/1_scan.log)

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/1_scan.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/1_scan.odb flow/slice/floorplan.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/floorplan.tcl,$(SLICE_BUILD)/logs/2_floorplan.log)

$(SLICE_BUILD)/pdn.stamp: $(SLICE_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/pdn.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/pdn.tcl,$(SLICE_BUILD)/logs/3_pdn.log)

$(SLICE_BUILD)/global_place.stamp: $(SLICE_BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/3_pdn.odb flow/slice/global_place.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/4_global_place.odb: $(SLICE_BUILD)/global_place.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/global_place.tcl,$(SLICE_BUILD)/logs/4_global_place.log)

$(SLICE_BUILD)/scan_stitch.stamp: $(SLICE_BUILD)/4_global_place.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/4_global_place.odb flow/slice/scan_stitch.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/5_scan_stitch.odb: $(SLICE_BUILD)/scan_stitch.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/scan_stitch.tcl,$(SLICE_BUILD)/logs/5_scan_stitch.log)

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/5_scan_stitch.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/5_scan_stitch.odb flow/slice/place.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/placed.def &: $(SLICE_BUILD)/place.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/place.tcl,$(SLICE_BUILD)/logs/6_place.log)
	@cat $(SLICE_BUILD)/reports/place_summary.txt

$(SLICE_BUILD)/global_route.stamp: $(SLICE_BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/placed.odb flow/slice/global_route.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/7_global_route.odb: $(SLICE_BUILD)/global_route.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/global_route.tcl,$(SLICE_BUILD)/logs/7_global_route.log)
	@cat $(SLICE_BUILD)/reports/global_route_summary.txt

$(SLICE_BUILD)/htf_slice.lef: $(SLICE_BUILD)/placed.odb flow/slice/abstract.tcl
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/abstract.tcl,$(SLICE_BUILD)/logs/7_abstract.log)

$(SLICE_BUILD)/placed.png: $(SLICE_BUILD)/placed.def scripts/layout_image.py
	$(call run_stage,$(KLAYOUT_PYTHON) scripts/layout_image.py $< $@,$(SLICE_BUILD)/logs/6_image.log)

# PARTITION CHECKS
# Each case of tests/cases damages a copy of the placed design, or brings its
# own SDC, and the named check must fail on it with the case's message.
SLICE_CHECK = CHECK=$(1) CHECK_DB=$(SLICE_BUILD)/placed.odb CHECK_MACROS=fakeregfile_128x64 \
  $(2) $(OPENROAD) -exit flow/common/check.tcl
SLICE_FLOORPLAN_CHECK = FLOORPLAN_DB=$(1) $(OPENROAD) -exit scripts/check_floorplan.tcl
SLICE_CASES := $(sort $(wildcard tests/cases/*.tcl))
SLICE_CASES_CHECK = OPENROAD="$(OPENROAD)" scripts/check_cases.sh $(1) $(SLICE_BUILD)/cases $(SLICE_CASES)
SLICE_EARLY = signoff run signoff/htf_slice.toml --early $(1) -j $(THREADS)

check-slice-floorplan: $(SLICE_BUILD)/placed.odb
	$(call run_check,floorplan and scan targets,$(call SLICE_FLOORPLAN_CHECK,$<))

check-slice-cases: $(SLICE_BUILD)/placed.odb
	$(call run_check,checks on bad designs,$(call SLICE_CASES_CHECK,$<))

early-slice: $(SLICE_BUILD)/placed.odb
	$(call run_check,early sign-off,$(call SLICE_EARLY,$<))

# The global route stage fails on overflow. With scan_en high the clock gates'
# SE pins are held at 1, and OpenSTA then passes no clock through them, so
# shift mode is held to its names only.
ci-slice: $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/7_global_route.odb
	$(call run_check,functional constraints,$(call SLICE_CHECK,constraints,CHECK_SDC=$(SLICE_FUNC_SDC)))
	$(call run_check,shift constraints,$(call SLICE_CHECK,constraints,CHECK_SDC=$(SLICE_SHIFT_SDC) CHECK_ENDPOINTS=0))
	$(call run_check,macros,$(call SLICE_CHECK,macros))
	$(call run_check,supply,$(call SLICE_CHECK,supply))
	$(call run_check,floorplan and scan targets,$(call SLICE_FLOORPLAN_CHECK,$<))
	$(call run_check,checks on bad designs,$(call SLICE_CASES_CHECK,$<))
	$(call run_check,early sign-off,$(call SLICE_EARLY,$<))

-include flow/top/top.mk
