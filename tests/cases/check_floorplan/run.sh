#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - each bad floorplan must fail the floorplan check
# ----------------------------------------------------------------------
set -u

runner=$1
build=$2
check_script=${3:-scripts/check_floorplan.tcl}
case_list=${4:-}
here=$(dirname "$0")
work=$build/check_floorplan_cases
mkdir -p "$work"

# A case is RECIPE|MESSAGE, the recipe a path without .tcl. Another
# floorplan check names its own list, one case a line.
if [ -n "$case_list" ]; then
  mapfile -t cases < <(grep -v -e '^#' -e '^$' "$case_list")
  [ ${#cases[@]} -gt 0 ] || { echo "$case_list holds no case"; exit 1; }
else
  cases=(
    "$here/bank_off_edge|not on the north core edge"
    "$here/bank_turned|pins face away from lane 2"
    "$here/pin_wrong_side|port dlb_in_data\[5\] is on the north edge"
    "$here/chain_broken|chain 3 does not reach"
    "$here/scan_enable_open|SE is not driven from scan_en"
    "$here/outline_tall|not 2:1"
    "$here/cells_removed|utilization"
  )
fi

passed=0
failed=0

check() {
  CHECK_ODB=$1 CHECK_LEGAL=0 $runner "$check_script" > "$2" 2>&1
}

if check "$build/4_1_gplace.odb" "$work/clean.log"; then
  echo "clean: passes as it must"
  passed=$((passed + 1))
else
  echo "clean: FAILS, see $work/clean.log"
  failed=$((failed + 1))
fi

for entry in "${cases[@]}"; do
  recipe=${entry%%|*}
  expected=${entry#*|}
  name=$(basename "$recipe")
  MUTATE_SOURCE=$build/4_1_gplace.odb MUTATE_RECIPE=$recipe.tcl \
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
