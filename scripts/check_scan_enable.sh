#!/bin/bash
# Usage: check_scan_enable.sh DATABASE MACROS SDC... ; LIBS and OPENROAD from the environment.
set -u

database=$1
macros=$2
shift 2
openroad="${OPENROAD:-openroad -no_init -no_splash -threads 4}"
timed=0
failed=0

for sdc in "$@"; do
  output=$(CHECK=scan_enable CHECK_DB=$database CHECK_SDC=$sdc CHECK_PORT=scan_en \
    CHECK_MACROS=$macros CHECK_LIBS="${LIBS:-}" $openroad -exit flow/common/check.tcl 2>&1)
  echo "$output" | grep -E "SE pins"
  if echo "$output" | grep -q "^CHECK scan_enable: PASS"; then
    timed=1
  elif ! echo "$output" | grep -q "^CHECK scan_enable: FAIL"; then
    echo "$sdc: the check gave no verdict"
    echo "$output" | tail -5
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  exit 1
fi
if [ $timed -eq 0 ]; then
  echo "scan_en has no setup and hold check in any mode"
  exit 1
fi
echo "scan_en is timed in some mode"
