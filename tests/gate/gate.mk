# GATE-LEVEL SIMULATION
# Scan shift through every chain and the lockstep of the eight partitions,
# on the routed netlists where the flow writes them. Uses SLICE_BUILD and
# TOP_BUILD when set, PYTHON, YOSYS and design_files of the kit's make file,
# and FLOW_HOME.
GATE_BUILD := build/gate
GATE_THREADS ?= 2
GATE_SLICE_NETLIST ?= $(or $(SLICE_BUILD),build/htf_slice)/final.v
GATE_TOP_NETLIST ?= $(or $(TOP_BUILD),build/htf_top)/final.v
GATE_CELLS := $(GATE_BUILD)/cells/asap7_cells.v
GATE_MODELS := $(GATE_CELLS) tb/models/ICGx2_ASAP7_75t_R.sv models/fakeregfile_128x64.v models/fakeram_256x64.v
GATE_LIBRARY := scripts/gate_netlist.py scripts/gate_sim.py $(GATE_MODELS)
GATE_RTL := $(call design_files,designs/htf_top.json)
GATE_MONITOR := tests/gate/gate_lockstep_monitor.sv tests/gate/gate_lockstep_tb.sv
GATE_LOCKSTEP_RUNS ?= +seed=1,+events=300

GATE_SCAN = $(PYTHON) scripts/gate_scan.py --models $(GATE_MODELS) --testbench tests/gate/gate_scan_tb.sv \
  --threads $(GATE_THREADS)
GATE_LOCKSTEP = $(PYTHON) scripts/gate_lockstep.py --models $(GATE_MODELS) --rtl $(GATE_RTL) \
  --driver tests/gate/gate_lockstep_driver.sv --monitor $(GATE_MONITOR) --threads $(GATE_THREADS)
GATE_CASE_ENV = PYTHON="$(PYTHON)" GATE_BUILD=$(GATE_BUILD) GATE_MODELS="$(GATE_MODELS)" \
  GATE_SLICE_NETLIST=$(GATE_SLICE_NETLIST) GATE_TOP_NETLIST=$(GATE_TOP_NETLIST) \
  GATE_SCAN="$(GATE_SCAN)" GATE_LOCKSTEP="$(GATE_LOCKSTEP)"
GATE_SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.sh))
GATE_LOCKSTEP_CASES := $(sort $(wildcard tests/cases/gate_lockstep_*.sh))
GATE_SCAN_LEVELS := htf_slice htf_top htf_top_assembled

.PHONY: scan-shift scan-shift-bad lockstep lockstep-bad

# CELL MODELS
$(GATE_CELLS): scripts/gate_cells.tcl
	@mkdir -p $(dir $@)
	GATE_CELLS=$@ $(YOSYS) -q -c scripts/gate_cells.tcl

# SCAN SHIFT
# A result file is written only when its level passes, so a failed level
# runs again at the next make.
scan-shift: $(foreach level,$(GATE_SCAN_LEVELS),$(GATE_BUILD)/scan_shift_$(level).pass)

$(GATE_BUILD)/scan_shift_htf_slice.pass: $(GATE_SLICE_NETLIST) $(GATE_LIBRARY) scripts/gate_scan.py \
    tests/gate/gate_scan_tb.sv
	@rm -f $@
	@mkdir -p $(GATE_BUILD)
	set -o pipefail; $(GATE_SCAN) --level htf_slice --slice-netlist $(GATE_SLICE_NETLIST) \
	  --out-dir $(GATE_BUILD)/htf_slice --table $(GATE_BUILD)/scan_shift_htf_slice.txt \
	  2>&1 | tee $(GATE_BUILD)/scan_shift_htf_slice.log
	@tail -1 $(GATE_BUILD)/scan_shift_htf_slice.log > $@

$(GATE_BUILD)/scan_shift_%.pass: $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST) $(GATE_LIBRARY) scripts/gate_scan.py \
    tests/gate/gate_scan_tb.sv
	@rm -f $@
	@mkdir -p $(GATE_BUILD)
	set -o pipefail; $(GATE_SCAN) --level $* --slice-netlist $(GATE_SLICE_NETLIST) --top-netlist $(GATE_TOP_NETLIST) \
	  --out-dir $(GATE_BUILD)/$* --table $(GATE_BUILD)/scan_shift_$*.txt 2>&1 | tee $(GATE_BUILD)/scan_shift_$*.log
	@tail -1 $(GATE_BUILD)/scan_shift_$*.log > $@

scan-shift-bad: $(GATE_CELLS)
	@test -n "$(GATE_SCAN_CASES)" || { echo "SCAN SHIFT ERROR: no case in tests/cases"; exit 1; }
	@for case in $(GATE_SCAN_CASES); do \
	  $(GATE_CASE_ENV) scripts/gate_case.sh $$case || exit 1; \
	done

# LOCKSTEP
lockstep: $(GATE_BUILD)/lockstep.pass

$(GATE_BUILD)/lockstep.pass: $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST) $(GATE_LIBRARY) scripts/gate_lockstep.py \
    $(GATE_RTL) tests/gate/gate_lockstep_driver.sv $(GATE_MONITOR)
	@rm -f $@
	@mkdir -p $(GATE_BUILD)
	set -o pipefail; $(GATE_LOCKSTEP) --slice-netlist $(GATE_SLICE_NETLIST) --top-netlist $(GATE_TOP_NETLIST) \
	  --runs $(GATE_LOCKSTEP_RUNS) --out-dir $(GATE_BUILD)/lockstep --report $(GATE_BUILD)/lockstep.txt \
	  2>&1 | tee $(GATE_BUILD)/lockstep.log
	@tail -1 $(GATE_BUILD)/lockstep.log > $@

lockstep-bad: $(GATE_CELLS)
	@test -n "$(GATE_LOCKSTEP_CASES)" || { echo "LOCKSTEP ERROR: no case in tests/cases"; exit 1; }
	@for case in $(GATE_LOCKSTEP_CASES); do \
	  $(GATE_CASE_ENV) scripts/gate_case.sh $$case || exit 1; \
	done
