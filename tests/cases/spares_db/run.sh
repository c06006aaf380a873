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

check() {
  CHECK_DB=$1 $runner scripts/check_spares_db.tcl > "$2" 2>&1
}

# $1 case, $2 expected FAIL text, $3 recipe run on a copy of the database
expect_fail() {
  local name=$1 expected=$2 log=$work/$1.log
  if ! MUTATE_SOURCE=$database MUTATE_RECIPE=$here/$name.tcl MUTATE_TARGET=$work/$name.odb \
      $runner "$here/../check_targets/mutate.tcl" > "$work/$name.mutate.log" 2>&1; then
    echo "$name: the recipe did not apply, see $work/$name.mutate.log"
    failed=$((failed + 1))
    return
  fi
  if check "$work/$name.odb" "$log"; then
    echo "$name: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -q "^FAIL $expected" "$log"; then
    echo "$name: fails as it must: $(grep -m 1 "^FAIL $expected" "$log")"
    passed=$((passed + 1))
  else
    echo "$name: fails, but not with '$expected', see $log"
    failed=$((failed + 1))
  fi
  rm -f "$work/$name.odb"
}

if check "$database" "$work/clean.log"; then
  echo "clean: passes as it must"
  passed=$((passed + 1))
else
  echo "clean: the check failed the final database, see $work/clean.log"
  failed=$((failed + 1))
fi

expect_fail cell_touchable "cell: spare_g00_nand2_0 has no dont_touch"
expect_fail net_touchable "net: spare_g00_lo0 on a spare pin has no dont_touch"
expect_fail no_spares "cell: no spare cell"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
