#!/bin/bash
set -u -o pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
here=tests/fourstate
TOOL_SECONDS=100

case_patch=""
if [ $# -eq 2 ] && [ "$1" = "--expect-fail" ]; then
  case_patch=$2
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--expect-fail CASE.patch]" >&2
  exit 2
fi

error() {
  echo "FOURSTATE ERROR: $1"
  exit 1
}

# SOURCES
# A case is applied to a copy of the RTL, models and design list.
if [ -z "$case_patch" ]; then
  out=build/fourstate/rtl
  src=$root
  rm -rf "$out"
  mkdir -p "$out"
else
  name=$(basename "$case_patch" .patch)
  out=build/fourstate/$name
  src=$root/$out/src
  rm -rf "$out"
  mkdir -p "$src"
  cp -r rtl models designs "$src"/
  if ! patch -s --batch -p1 -d "$src" < "$case_patch" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    error "$case_patch does not apply"
  fi
fi

rtl_files=$(cd "$src" && python3 -c 'import json; print(" ".join(json.load(open("designs/htf_top.json"))["files"]))')
[ -n "$rtl_files" ] || error "no RTL files in designs/htf_top.json"
rtl_paths=""
for file in $rtl_files; do
  rtl_paths="$rtl_paths $src/$file"
done
models="$here/ICGx2_ASAP7_75t_R.v $src/models/fakeram_256x64.v $src/models/fakeregfile_128x64.v"

# SIMULATION
# simulate FORM runs $out/sim_FORM.vvp and leaves the testbench's final line
# in $final. A missing final line or a time-out ends the run.
simulate() {
  local form=$1
  local log=$out/sim_$form.log
  echo "== $form"
  timeout $TOOL_SECONDS vvp -n "$out/sim_$form.vvp" > "$log" 2>&1
  local status=$?
  grep -v " ns: record" "$log" | tail -30
  [ $status -ne 124 ] || error "$form simulation stopped after $TOOL_SECONDS s"
  final=$(tail -1 "$log")
  if [[ "$final" != "FOURSTATE PASS" && "$final" != "FOURSTATE FAIL "* ]]; then
    error "$form simulation ended without its final line (exit $status)"
  fi
}

# With a case, the first failing form ends the run
failed_forms=""
judge() {
  if [ "$final" != "FOURSTATE PASS" ]; then
    failed_forms="$failed_forms $1"
    if [ -n "$case_patch" ]; then
      echo "Expected failure on $case_patch seen in the $1 simulation"
      exit 0
    fi
  fi
}

# RTL AS WRITTEN
# Icarus takes the else branch of an if statement whose condition is
# unknown, so RTL simulation can hide an unknown that the elaborated
# netlist below passes on through its multiplexers. Both must pass, and an
# RTL that Icarus rejects fails the check.
if ! timeout $TOOL_SECONDS iverilog -g2012 -o "$out/sim_rtl.vvp" -s htf_fourstate_tb $models $rtl_paths \
    $here/htf_fourstate_tb.sv > "$out/iverilog_rtl.log" 2>&1; then
  grep -v warning "$out/iverilog_rtl.log" | head -20
  error "Icarus rejects the RTL or the testbench"
fi
simulate rtl
judge rtl

# YOSYS ELABORATION
# Processes become flops and multiplexers, nothing is optimised, and the
# cell and memory models are kept as they are.
cat > "$out/elaborate.ys" <<EOF
read_verilog -lib $models
read_slang --threads 1 --keep-hierarchy --ignore-assertions --top htf_top $rtl_paths
hierarchy -check -top htf_top
proc
opt_clean
write_verilog -noattr $out/htf_top.v
EOF
if ! timeout $TOOL_SECONDS yosys -q -l "$out/yosys.log" "$out/elaborate.ys" > /dev/null 2>&1; then
  grep -A3 "error" "$out/yosys.log" | head -20
  error "Yosys elaboration failed"
fi
if grep -Eq '^ *(initial|reg [^;]*=)' "$out/htf_top.v"; then
  grep -En '^ *(initial|reg [^;]*=)' "$out/htf_top.v" | head -5
  error "the netlist gives registers a start value"
fi
if ! timeout $TOOL_SECONDS iverilog -g2012 -o "$out/sim_netlist.vvp" -s htf_fourstate_tb $models \
    "$out/htf_top.v" $here/htf_fourstate_tb.sv > "$out/iverilog_netlist.log" 2>&1; then
  grep -v warning "$out/iverilog_netlist.log" | head -20
  error "Icarus rejects the elaborated netlist"
fi
simulate netlist
judge netlist

# RESULT
if [ -n "$case_patch" ]; then
  error "$case_patch should fail the check and did not"
fi
if [ -n "$failed_forms" ]; then
  echo "FOURSTATE FAIL in the simulation of:$failed_forms"
  exit 1
fi
echo "FOURSTATE PASS"
