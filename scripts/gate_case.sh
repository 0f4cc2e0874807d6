#!/bin/bash
set -u -o pipefail

# The GATE_* settings come from make
case_file=$1
name=$(basename "$case_file" .sh)
out=$GATE_BUILD/cases/$name
rm -rf "$out"
mkdir -p "$out"

CASE_CHECK=""
CASE_LEVEL=""
CASE_EXPECTED=""
# shellcheck source=/dev/null
source "$case_file"
if [ -z "$CASE_CHECK" ] || [ -z "$CASE_EXPECTED" ] || [ "$(type -t case_damage)" != function ]; then
  echo "$name: CASE_CHECK, CASE_EXPECTED or case_damage missing"
  exit 1
fi

# DAMAGED COPY
slice_netlist=$GATE_SLICE_NETLIST
top_netlist=$GATE_TOP_NETLIST
if [ "$CASE_CHECK" = lockstep ] || [ "${CASE_LEVEL:-}" != htf_slice ]; then
  damaged=$out/htf_top.v
  source_netlist=$top_netlist
  top_netlist=$damaged
else
  damaged=$out/htf_slice.v
  source_netlist=$slice_netlist
  slice_netlist=$damaged
fi
if ! case_damage "$source_netlist" "$damaged" > "$out/damage.log" 2>&1; then
  cat "$out/damage.log"
  echo "$name: damage not applied (see $out/damage.log)"
  exit 1
fi

# CHECK
case $CASE_CHECK in
  scan-shift)
    command="$GATE_SCAN --level $CASE_LEVEL --slice-netlist $slice_netlist --top-netlist $top_netlist"
    command="$command --out-dir $out/run --table $out/scan_shift.txt"
    ;;
  lockstep)
    command="$GATE_LOCKSTEP --slice-netlist $slice_netlist --top-netlist $top_netlist --runs +seed=2,+events=20"
    command="$command --out-dir $out/run --report $out/lockstep.txt"
    ;;
  *)
    echo "$name: unknown check $CASE_CHECK"
    exit 1
    ;;
esac
if $command > "$out/check.log" 2>&1; then
  echo "$name: the $CASE_CHECK check passed a bad netlist (see $out/check.log)"
  exit 1
elif grep -q -F "$CASE_EXPECTED" "$out/check.log"; then
  echo "$name: $CASE_CHECK failed as expected ($CASE_EXPECTED)"
  grep -m3 -F "$CASE_EXPECTED" "$out/check.log" | cut -c1-160 | sed 's/^/  /'
else
  tail -5 "$out/check.log"
  echo "$name: the $CASE_CHECK check failed without \"$CASE_EXPECTED\" (see $out/check.log)"
  exit 1
fi
