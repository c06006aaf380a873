#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - each bad floorplan of the part must fail its check
# ----------------------------------------------------------------------
set -u

runner=$1
build=$2
here=$(dirname "$0")
shared=$here/../../tests/cases/check_floorplan
work=$build/check_floorplan_cases
mkdir -p "$work"

cases=(
  "$here/step_moved|lane 1 step memory at .* is not under the set 0 bank of column 1"
  "$here/bank_turned|bank b1 s0 pins face west"
  "$here/bus_pin_east|port dlb_in_data\[5\] is on the east edge"
  "$here/pin_outside|port dlb_out_data\[9\] reaches outside the die"
  "$here/pins_swapped|north pins leave release 1.3's order"
  "$here/staging_moved|sample staging centred at"
  "$shared/outline_tall|not 2:1"
  "$shared/chain_broken|chain 3 does not reach"
)

passed=0
failed=0

check() {
  CHECK_ODB=$1 CHECK_LEGAL=0 $runner part_3lane/check_floorplan.tcl > "$2" 2>&1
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
    MUTATE_TARGET=$work/$name.odb $runner "$shared/mutate.tcl" > "$work/$name.mutate.log" 2>&1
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
