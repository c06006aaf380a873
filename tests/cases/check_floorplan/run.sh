#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - each bad floorplan must fail the floorplan check
# ----------------------------------------------------------------------
set -u

runner=$1
build=$2
here=$(dirname "$0")
work=$build/check_floorplan_cases
mkdir -p "$work"

cases=(
  "bank_off_edge|not on the north core edge"
  "bank_turned|pins face away from lane 2"
  "pin_wrong_side|port dlb_in_data\[5\] is on the north edge"
  "chain_broken|chain 3 does not reach"
  "scan_enable_open|SE is not driven from scan_en"
  "outline_tall|not 2:1"
  "cells_removed|utilization"
)

passed=0
failed=0

check() {
  CHECK_ODB=$1 CHECK_LEGAL=0 $runner scripts/check_floorplan.tcl > "$2" 2>&1
}

if check "$build/4_1_gplace.odb" "$work/clean.log"; then
  echo "clean: passes as it must"
  passed=$((passed + 1))
else
  echo "clean: FAILS, see $work/clean.log"
  failed=$((failed + 1))
fi

for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  MUTATE_SOURCE=$build/4_1_gplace.odb MUTATE_RECIPE=$here/$name.tcl \
    MUTATE_TARGET=$work/$name.odb $runner "$here/mutate.tcl" > "$work/$name.mutate.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$name: the recipe did not apply, see $work/$name.mutate.log"
    failed=$((failed + 1))
    continue
  fi
  if check "$work/$name.odb" "$work/$name.log"; then
    echo "$name: the check passed a bad floorplan"
    failed=$((failed + 1))
  elif grep -q "^FAIL .*$expected" "$work/$name.log"; then
    echo "$name: fails as it must"
    passed=$((passed + 1))
  else
    echo "$name: fails, but not with '$expected'"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
