include flow/common/kit.mk

.PHONY: all ci slice-synth slice-place slice-cts slice-global-route slice-route slice-eco slice-final slice-gds \
  slice-views slice-signoff ci-slice early-slice check-slice-floorplan check-slice-cases
all: slice-gds slice-views

# PARTITION
SLICE_BUILD ?= build/htf_slice
SLICE_DESIGN := designs/htf_slice.json
SLICE_RTL ?= $(call design_files,$(SLICE_DESIGN))
SLICE_FUNC_SDC := constraints/htf_slice_func.sdc
SLICE_SHIFT_SDC := constraints/htf_slice_shift.sdc
SLICE_COMMON := flow/common/kit.tcl flow/common/openroad.tcl flow/common/report.tcl flow/common/scan_order.tcl \
  flow/slice/config.tcl
SLICE_ENV := BUILD_DIR=$(SLICE_BUILD) THREADS=$(THREADS)
SLICE_CORNERS := SS TT FF
SLICE_LIBS := $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/htf_slice_$(corner).lib)

slice-synth: $(SLICE_BUILD)/synth.v
slice-place: $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/placed.png
slice-cts: $(SLICE_BUILD)/7_cts.odb
slice-global-route: $(SLICE_BUILD)/8_global_route.odb
slice-route: $(SLICE_BUILD)/9_detail_route.odb
slice-eco: $(SLICE_BUILD)/10_eco.odb
slice-final: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.png
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_BUILD)/htf_slice.lef $(SLICE_LIBS)

$(SLICE_BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) flow/slice/synth.tcl flow/common/kit.tcl flow/slice/config.tcl -- "rtl $(SLICE_RTL)"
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

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/placed.odb flow/slice/cts.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/7_cts.odb: $(SLICE_BUILD)/cts.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/cts.tcl,$(SLICE_BUILD)/logs/7_cts.log)
	@cat $(SLICE_BUILD)/reports/cts_summary.txt

$(SLICE_BUILD)/global_route.stamp: $(SLICE_BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/7_cts.odb flow/slice/global_route.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/8_global_route.odb: $(SLICE_BUILD)/global_route.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/global_route.tcl,$(SLICE_BUILD)/logs/8_global_route.log)
	@cat $(SLICE_BUILD)/reports/global_route_summary.txt

# The detailed router runs on more threads than the other stages.
$(SLICE_BUILD)/detail_route.stamp: $(SLICE_BUILD)/8_global_route.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/8_global_route.odb flow/slice/detail_route.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/9_detail_route.odb: $(SLICE_BUILD)/detail_route.stamp
	$(call run_stage,BUILD_DIR=$(SLICE_BUILD) THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -exit flow/slice/detail_route.tcl,$(SLICE_BUILD)/logs/9_detail_route.log)
	@cat $(SLICE_BUILD)/reports/detail_route_summary.txt

# ECO on the routed, extracted partition
$(SLICE_BUILD)/route_extract.stamp: $(SLICE_BUILD)/9_detail_route.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/9_detail_route.odb flow/common/route_extract.tcl $(SLICE_COMMON)
$(SLICE_BUILD)/9_detail_route.spef: $(SLICE_BUILD)/route_extract.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/common/route_extract.tcl,$(SLICE_BUILD)/logs/10_route_extract.log)

$(SLICE_BUILD)/eco.stamp: $(SLICE_BUILD)/9_detail_route.odb $(SLICE_BUILD)/9_detail_route.spef FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/9_detail_route.odb $(SLICE_BUILD)/9_detail_route.spef flow/slice/eco.tcl \
	  flow/common/eco.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/10_eco.odb: $(SLICE_BUILD)/eco.stamp
	$(call run_stage,$(SLICE_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit flow/slice/eco.tcl,$(SLICE_BUILD)/logs/10_eco.log)
	@cat $(SLICE_BUILD)/reports/eco_summary.txt

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/10_eco.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/10_eco.odb flow/slice/finish.tcl $(SLICE_FUNC_SDC) $(SLICE_COMMON)
$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef &: $(SLICE_BUILD)/final.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/finish.tcl,$(SLICE_BUILD)/logs/10_final.log)
	@cat $(SLICE_BUILD)/reports/final_summary.txt

# The fakeregfile macros have no layout in the kit, so their cells stay empty.
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def flow/common/stream_gds.py
	$(call run_stage,$(KLAYOUT_PYTHON) flow/common/stream_gds.py $< $(SLICE_BUILD)/final_stream.txt \
	  $(KIT_LAYOUT_TECH) $@ htf_slice 'fake.*',$(SLICE_BUILD)/logs/11_gds.log)

# HAND-OFF VIEWS
$(SLICE_BUILD)/htf_slice.lef: $(SLICE_BUILD)/final.odb flow/slice/abstract.tcl
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit flow/slice/abstract.tcl,$(SLICE_BUILD)/logs/12_abstract.log)

$(SLICE_BUILD)/htf_slice_%.lib: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef flow/slice/timing_view.tcl $(SLICE_FUNC_SDC)
	$(call run_stage,$(SLICE_ENV) CORNER=$* $(OPENROAD) -exit flow/slice/timing_view.tcl,$(SLICE_BUILD)/logs/13_view_$*.log)
	@head -1 $(SLICE_BUILD)/reports/view_$*.txt

# PICTURES
$(SLICE_BUILD)/%.png: $(SLICE_BUILD)/%.def scripts/layout_image.py
	$(call run_stage,$(KLAYOUT_PYTHON) scripts/layout_image.py $< $@,$(SLICE_BUILD)/logs/image_$*.log)

# SIGN-OFF
# SIGNOFF_RECORD=--record writes a run's figures to runs/signoff.csv.
# SIGNOFF_RELEASE=1 applies the release bars, which compare the figures with
# the committed record, so the two are never set together.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_OPTIONS = $(SIGNOFF_RECORD) $(if $(SIGNOFF_RELEASE),--release)
slice-signoff: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/synth.v
	signoff run signoff/htf_slice.toml --out build/signoff/htf_slice -j $(THREADS) $(SIGNOFF_OPTIONS)

# PARTITION CHECKS
# Each case of tests/cases damages a copy of the placed design, or brings its
# own SDC, and the named check must fail on it with the case's message.
SLICE_CHECK = CHECK=$(1) CHECK_DB=$(SLICE_BUILD)/placed.odb CHECK_MACROS=fakeregfile_128x64 \
  $(2) $(OPENROAD) -exit flow/common/check.tcl
SLICE_FLOORPLAN_CHECK = FLOORPLAN_DB=$(1) $(OPENROAD) -exit scripts/check_floorplan.tcl
SLICE_CASES := $(sort $(wildcard tests/cases/ci_*.tcl tests/cases/floorplan_*.tcl) \
  tests/cases/scan_open_chain.tcl tests/cases/scan_plain_flop.tcl)
SLICE_CASES_CHECK = OPENROAD="$(OPENROAD)" scripts/check_cases.sh $(1) $(SLICE_BUILD)/cases $(SLICE_CASES)
SLICE_EARLY = signoff run signoff/htf_slice.toml --early $(1) -j $(THREADS)

check-slice-floorplan: $(SLICE_BUILD)/placed.odb
	$(call run_check,floorplan and scan targets,$(call SLICE_FLOORPLAN_CHECK,$<))

check-slice-cases: $(SLICE_BUILD)/placed.odb
	$(call run_check,checks on bad designs,$(call SLICE_CASES_CHECK,$<))

early-slice: $(SLICE_BUILD)/placed.odb
	$(call run_check,early sign-off,$(call SLICE_EARLY,$<))

# SCAN ENABLE
# Some mode must time scan_en to the SE pins, and the check must fail on
# constraints that hold it in every mode.
SCAN_ENABLE_CHECK = OPENROAD="$(OPENROAD)" LIBS="$(3)" scripts/check_scan_enable.sh $(1) $(2)
SLICE_SCAN_ENABLE = $(call SCAN_ENABLE_CHECK,$(SLICE_BUILD)/placed.odb,fakeregfile_128x64,)
SCAN_ENABLE_HELD = tests/cases/scan_enable_held.sdc

define scan_enable_checks
	$(call run_check,scan enable timed,$(1) $(2))
	@echo "== scan enable check on held constraints"
	@if $(1) $(firstword $(2)) $(SCAN_ENABLE_HELD) > $(3) 2>&1; then \
	  cat $(3); echo "the check passed constraints that hold scan_en in every mode"; exit 1; \
	elif grep -q "no setup and hold check in any mode" $(3); then \
	  echo "failed as expected: $$(tail -1 $(3))"; \
	else \
	  cat $(3); echo "the check failed for another reason"; exit 1; \
	fi
endef

check-slice-scan-enable: $(SLICE_BUILD)/placed.odb
	$(call scan_enable_checks,$(SLICE_SCAN_ENABLE),$(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC),$(SLICE_BUILD)/scan_enable_held.log)

# CI runs the flow through placement. In shift mode test_mode holds the
# partition's clock gates open through SE, and OpenSTA then passes no clock
# through them, so shift mode is held to its names only.
ci-slice: $(SLICE_BUILD)/placed.odb
	$(call run_check,functional constraints,$(call SLICE_CHECK,constraints,CHECK_SDC=$(SLICE_FUNC_SDC)))
	$(call run_check,shift constraints,$(call SLICE_CHECK,constraints,CHECK_SDC=$(SLICE_SHIFT_SDC) CHECK_ENDPOINTS=0))
	$(call scan_enable_checks,$(SLICE_SCAN_ENABLE),$(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC),$(SLICE_BUILD)/scan_enable_held.log)
	$(call run_check,macros,$(call SLICE_CHECK,macros))
	$(call run_check,supply,$(call SLICE_CHECK,supply))
	$(call run_check,floorplan and scan targets,$(call SLICE_FLOORPLAN_CHECK,$<))
	$(call run_check,checks on bad designs,$(call SLICE_CASES_CHECK,$<))
	$(call run_check,early sign-off,$(call SLICE_EARLY,$<))

-include flow/top/top.mk
include tests/flat/flat.mk
include tests/gate/gate.mk
include tests/targets/targets.mk
-include tests/ci.mk
include tests/fourstate/fourstate.mk
include flow/handoff/handoff.mk
include scripts/integration.mk
include tests/handoff/handoff.mk

# SIGN-OFF
# The partition from the sources to GDS and views; then the top's build
# beside the partition's sign-off run; then the top's sign-off run, whose
# check of the levels reads the partition's run, beside the project's own
# checks and the hand-off views with their read-back check. Everything runs
# on after a failure, and the target fails if anything did. Each sign-off
# run takes $(THREADS) threads, the top's detailed routing $(ROUTE_THREADS).
SIGNOFF_OWN_CHECKS := flat-timing flat-timing-bad partition-budgets partition-budgets-bad bus-plan bus-plan-bad \
  scan-shift scan-shift-bad lockstep lockstep-bad targets targets-bad fourstate fourstate-cases \
  cell-breakdown cell-breakdown-bad handoff
# The read-back hashes the views and never builds them, so it follows the
# checks above, which run in parallel under the jobs of make signoff.
SIGNOFF_READBACK_CHECKS := handoff-check handoff-check-bad

.PHONY: signoff signoff-checks cell-breakdown cell-breakdown-bad
# The partition's sign-off runs beside the top's build, and the project's
# checks beside the partition's sign-off once the top is built. The top's
# sign-off starts when the partition's has ended, since its levels check
# reads the partition's verdict.
signoff:
	$(MAKE) slice-gds slice-views
	status=0; \
	$(MAKE) slice-signoff & slice=$$!; \
	$(MAKE) top-gds || status=1; \
	$(MAKE) -k -j2 signoff-checks & checks=$$!; \
	wait $$slice || status=1; \
	$(MAKE) top-signoff || status=1; \
	wait $$checks || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	$(MAKE) -k $(SIGNOFF_READBACK_CHECKS) || status=1; \
	exit $$status

# PLACED CELLS BY CLASS
# The table in doc/ is generated from both levels' final databases. RUN_NAME
# names the run in its first line.
RUN_NAME ?= a local build
CELL_BREAKDOWN = BUILD_DIR=$(1) OUT=$(2) $(OPENROAD) -exit scripts/cell_breakdown.tcl

cell-breakdown: $(SLICE_BUILD)/final.odb $(TOP_BUILD)/final.odb scripts/cell_breakdown.tcl
	@mkdir -p build/breakdown
	$(call run_stage,$(call CELL_BREAKDOWN,$(SLICE_BUILD),build/breakdown/htf_slice.txt),build/breakdown/htf_slice.log)
	$(call run_stage,$(call CELL_BREAKDOWN,$(TOP_BUILD),build/breakdown/htf_top.txt),build/breakdown/htf_top.log)
	$(call run_stage,TABLE=doc/cell_breakdown_table.rst PARTITION=build/breakdown/htf_slice.txt \
	  TOP=build/breakdown/htf_top.txt RUN="$(RUN_NAME)" $(OPENROAD) -exit scripts/cell_breakdown.tcl,build/breakdown/table.log)
	@grep -h "^count placed" build/breakdown/htf_slice.txt build/breakdown/htf_top.txt

# The breakdown must fail on a level whose final database is missing.
cell-breakdown-bad: $(SLICE_BUILD)/final.odb scripts/cell_breakdown.tcl
	@rm -rf build/breakdown/no_final && mkdir -p build/breakdown/no_final
	@for file in $(SLICE_BUILD)/*.odb; do ln -s $(abspath $$file) build/breakdown/no_final/; done
	@rm build/breakdown/no_final/final.odb
	@log=build/breakdown/no_final.log; \
	if $(call CELL_BREAKDOWN,build/breakdown/no_final,build/breakdown/no_final.txt) > $$log 2>&1; then \
	  echo "the breakdown passed a level without its final database"; exit 1; \
	elif grep -q "database build/breakdown/no_final/final.odb is missing" $$log; then \
	  echo "cell breakdown failed as expected: $$(grep -m1 'is missing' $$log)"; \
	else \
	  tail -5 $$log; echo "the breakdown failed for another reason"; exit 1; \
	fi
