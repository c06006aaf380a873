#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - spares without dont_touch must fail the database check
# ----------------------------------------------------------------------
set -u

runner=$1
database=$2
work=$3
here=$(dirname "$0")
mkdir -p "$work"

passed=0
failed=0
tally() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

if CHECK_DB=$database $runner scripts/check_spares_db.tcl > "$work/clean.log" 2>&1; then
  echo "clean: passes as it must"
  tally 0
else
  echo "clean: the check failed the final database, see $work/clean.log"
  tally 1
fi

# Each recipe runs on a copy of the database, which must then fail
for entry in "cell_touchable|cell: spare_g00_nand2_0 has no dont_touch" \
             "net_touchable|net: spare_g00_lo0 on a spare pin has no dont_touch" \
             "no_spares|cell: no spare cell"; do
  name=${entry%%|*}
  if ! MUTATE_SOURCE=$database MUTATE_RECIPE=$here/$name.tcl MUTATE_TARGET=$work/$name.odb \
      $runner "$here/../check_targets/mutate.tcl" > "$work/$name.mutate.log" 2>&1; then
    echo "$name: the recipe did not apply, see $work/$name.mutate.log"
    tally 1
    continue
  fi
  bash scripts/expect_fail.sh "$name" "^FAIL ${entry#*|}" "$work/$name.log" \
    env CHECK_DB="$work/$name.odb" $runner scripts/check_spares_db.tcl
  tally $?
  rm -f "$work/$name.odb"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
