.PHONY: top-synth top-place top-cts top-global-route top-route top-eco top-final top-gds top-signoff \
  ci-top early-top

# TOP
# The partitions enter as the abstract and the timing views by corner that
# the partition flow writes.
TOP_BUILD ?= build/htf_top
TOP_DESIGN := designs/htf_top.json
TOP_RTL ?= $(call design_files,$(TOP_DESIGN))
TOP_FUNC_SDC := constraints/htf_top_func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/htf_top_shift.sdc
TOP_SLICE_LEF ?= $(SLICE_BUILD)/htf_slice.lef
TOP_SLICE_LIB ?= $(SLICE_BUILD)/htf_slice_%CORNER%.lib
TOP_SLICE_LIBS = $(sort $(foreach corner,SS FF,$(subst %CORNER%,$(corner),$(TOP_SLICE_LIB))))
TOP_SLICE_GDS ?= $(SLICE_BUILD)/final.gds
TOP_COMMON := flow/common/kit.tcl flow/common/openroad.tcl flow/common/report.tcl flow/common/scan_order.tcl \
  flow/top/config.tcl
TOP_ENV := BUILD_DIR=$(TOP_BUILD) THREADS=$(THREADS) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
  SLICE_GDS=$(TOP_SLICE_GDS)
TOP_VIEWS = $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS)

top-synth: $(TOP_BUILD)/synth.v
top-place: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png
top-cts: $(TOP_BUILD)/7_cts.odb
top-global-route: $(TOP_BUILD)/8_global_route.odb
top-route: $(TOP_BUILD)/9_detail_route.odb
top-eco: $(TOP_BUILD)/10_eco.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.png
top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/top/synth.tcl flow/common/kit.tcl -- "rtl $(TOP_RTL)"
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

$(TOP_BUILD)/global_place.stamp: $(TOP_BUILD)/3_pdn.odb $(TOP_SLICE_LIBS) FORCE
	@$(STAMP) $@ $(TOP_BUILD)/3_pdn.odb $(TOP_VIEWS) flow/top/global_place.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/global_place.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/global_place.tcl,$(TOP_BUILD)/logs/4_global_place.log)

$(TOP_BUILD)/scan_stitch.stamp: $(TOP_BUILD)/4_global_place.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/4_global_place.odb flow/top/scan_stitch.tcl $(TOP_COMMON)
$(TOP_BUILD)/5_scan_stitch.odb: $(TOP_BUILD)/scan_stitch.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/scan_stitch.tcl,$(TOP_BUILD)/logs/5_scan_stitch.log)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/5_scan_stitch.odb $(TOP_SLICE_LIBS) FORCE
	@$(STAMP) $@ $(TOP_BUILD)/5_scan_stitch.odb $(TOP_VIEWS) flow/top/place.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.def &: $(TOP_BUILD)/place.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/place.tcl,$(TOP_BUILD)/logs/6_place.log)
	@cat $(TOP_BUILD)/reports/place_summary.txt
	@head -12 $(TOP_BUILD)/reports/place_stages_before_repair.txt

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/placed.odb $(TOP_VIEWS) flow/top/cts.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/cts.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/cts.tcl,$(TOP_BUILD)/logs/7_cts.log)
	@cat $(TOP_BUILD)/reports/cts_summary.txt

$(TOP_BUILD)/global_route.stamp: $(TOP_BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/7_cts.odb $(TOP_VIEWS) flow/top/global_route.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/8_global_route.odb: $(TOP_BUILD)/global_route.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/global_route.tcl,$(TOP_BUILD)/logs/8_global_route.log)
	@cat $(TOP_BUILD)/reports/global_route_summary.txt

# The detailed router runs on more threads than the other stages.
$(TOP_BUILD)/detail_route.stamp: $(TOP_BUILD)/8_global_route.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/8_global_route.odb flow/top/detail_route.tcl $(TOP_COMMON)
$(TOP_BUILD)/9_detail_route.odb: $(TOP_BUILD)/detail_route.stamp
	$(call run_stage,BUILD_DIR=$(TOP_BUILD) THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -exit flow/top/detail_route.tcl,$(TOP_BUILD)/logs/9_detail_route.log)
	@cat $(TOP_BUILD)/reports/detail_route_summary.txt

# ECO on the routed, extracted top
$(TOP_BUILD)/route_extract.stamp: $(TOP_BUILD)/9_detail_route.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/9_detail_route.odb flow/common/route_extract.tcl $(TOP_COMMON)
$(TOP_BUILD)/9_detail_route.spef: $(TOP_BUILD)/route_extract.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/common/route_extract.tcl,$(TOP_BUILD)/logs/10_route_extract.log)

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/9_detail_route.odb $(TOP_BUILD)/9_detail_route.spef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/9_detail_route.odb $(TOP_BUILD)/9_detail_route.spef $(TOP_VIEWS) flow/top/eco.tcl \
	  flow/common/eco.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/10_eco.odb: $(TOP_BUILD)/eco.stamp
	$(call run_stage,$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit flow/top/eco.tcl,$(TOP_BUILD)/logs/10_eco.log)
	@cat $(TOP_BUILD)/reports/eco_summary.txt

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/10_eco.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/10_eco.odb $(TOP_VIEWS) flow/top/finish.tcl $(TOP_FUNC_SDC) $(TOP_COMMON)
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: $(TOP_BUILD)/final.stamp
	$(call run_stage,$(TOP_ENV) $(OPENROAD) -exit flow/top/finish.tcl,$(TOP_BUILD)/logs/11_final.log)
	@cat $(TOP_BUILD)/reports/final_summary.txt

# The kit's memories have no layout, so their cells stay empty. The
# partition's cell comes from its own GDS.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_SLICE_GDS) flow/common/stream_gds.py
	$(call run_stage,$(KLAYOUT_PYTHON) flow/common/stream_gds.py $< $(TOP_BUILD)/final_stream.txt \
	  $(KIT_LAYOUT_TECH) $@ htf_top 'fake.*',$(TOP_BUILD)/logs/12_gds.log)

# PICTURES
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/top/picture.py
	$(call run_stage,SLICE_LEF=$(TOP_SLICE_LEF) $(KLAYOUT_PYTHON) flow/top/picture.py $< $@,$(TOP_BUILD)/logs/image_$*.log)

# SIGN-OFF
# The partition's run comes first, since the top's check of the levels reads it.
# The top's run is the longest step of make signoff, so it gets the cores
# of the detailed router once that has finished.
top-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v
	signoff run signoff/htf_top.toml --out build/signoff/htf_top -j $(ROUTE_THREADS) $(SIGNOFF_OPTIONS)

# TOP CHECKS
TOP_CHECK = CHECK=$(1) CHECK_DB=$(TOP_BUILD)/placed.odb CHECK_MACROS=fakeram_256x64 \
  CHECK_LIBS=$(subst %CORNER%,SS,$(TOP_SLICE_LIB)) $(2) $(OPENROAD) -exit flow/common/check.tcl

early-top: $(TOP_BUILD)/placed.odb
	signoff run signoff/htf_top.toml --early $<

ci-top: $(TOP_BUILD)/placed.odb
	$(call run_check,functional constraints,$(call TOP_CHECK,constraints,CHECK_SDC=$(TOP_FUNC_SDC)))
	$(call run_check,shift constraints,$(call TOP_CHECK,constraints,CHECK_SDC=constraints/htf_top_shift.sdc CHECK_ENDPOINTS=0))
	$(call run_check,scan enable timed,$(call SCAN_ENABLE_CHECK,$(TOP_BUILD)/placed.odb,fakeram_256x64,$(subst %CORNER%,SS,$(TOP_SLICE_LIB))) $(TOP_SDC))
	$(call run_check,macros,$(call TOP_CHECK,macros))
	$(call run_check,supply,$(call TOP_CHECK,supply))
