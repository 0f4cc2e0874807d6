#!/bin/bash
set -u

placed=$1
out_dir=$2
shift 2
openroad="${OPENROAD:-openroad -no_init -no_splash -threads 4}"
mkdir -p "$out_dir"
failed=0

for case_file in "$@"; do
  name=$(basename "$case_file" .tcl)
  output=$out_dir/$name.odb
  if ! CASE=$case_file CASE_INPUT=$placed CASE_OUTPUT=$output \
      CASE_SDC=constraints/htf_slice_func.sdc \
      $openroad -exit scripts/apply_case.tcl > "$out_dir/$name.apply.log" 2>&1; then
    echo "$name: damage not applied (see $out_dir/$name.apply.log)"
    failed=1
    continue
  fi
  { read -r check; read -r sdc; read -r expected; } < "$output.case"

  if [ "$check" = floorplan ]; then
    command="env FLOORPLAN_DB=$output $openroad -exit scripts/check_floorplan.tcl"
  else
    command="env CHECK=$check CHECK_DB=$output CHECK_SDC=$sdc CHECK_MACROS=fakeregfile_128x64 $openroad -exit flow/common/check.tcl"
  fi

  if $command > "$out_dir/$name.log" 2>&1; then
    echo "$name: the $check check passed a bad design"
    failed=1
  elif grep -q -F "$expected" "$out_dir/$name.log"; then
    echo "$name: $check check failed as expected ($expected)"
  else
    echo "$name: the $check check failed without \"$expected\" (see $out_dir/$name.log)"
    failed=1
  fi
done

exit $failed
