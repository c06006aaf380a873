#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - each bad layout or bump file must fail the target check
# ----------------------------------------------------------------------
set -u

runner=$1
database=$2
bumps=$3
sdcs=$4
work=$5
here=$(dirname "$0")
mkdir -p "$work"

passed=0
failed=0

check() {
  CHECK_DB=$1 CHECK_BUMPS=$2 CHECK_SDCS=$3 $runner scripts/check_targets.tcl > "$4" 2>&1
}

expect_fail() {
  local name=$1 expected=$2 log=$work/$1.log
  shift 2
  if check "$@" "$log"; then
    echo "$name: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -q "^FAIL .*$expected" "$log"; then
    echo "$name: fails as it must"
    passed=$((passed + 1))
  else
    echo "$name: fails, but not with '$expected', see $log"
    failed=$((failed + 1))
  fi
}

mutate() {
  MUTATE_SOURCE=$database MUTATE_RECIPE=$here/$1.tcl MUTATE_TARGET=$work/$1.odb \
    $runner "$here/mutate.tcl" > "$work/$1.mutate.log" 2>&1
}

if check "$database" "$bumps" "$sdcs" "$work/clean.log"; then
  echo "clean: passes as it must"
  passed=$((passed + 1))
else
  echo "clean: FAILS, see $work/clean.log"
  failed=$((failed + 1))
fi

# Layout copies
for entry in "outline_grid|over the 0.001 um grid" "slvt_swap|over 35.0%"; do
  name=${entry%%|*}
  if mutate "$name"; then
    expect_fail "$name" "${entry#*|}" "$work/$name.odb" "$bumps" "$sdcs"
    rm -f "$work/$name.odb"
  else
    echo "$name: the recipe did not apply, see $work/$name.mutate.log"
    failed=$((failed + 1))
  fi
done

# A tenth of the core's area in logic cells taken out, by the floorplan
# check's own recipe
floorplan_cases=tests/cases/check_floorplan
if MUTATE_SOURCE=$database MUTATE_RECIPE=$floorplan_cases/cells_removed.tcl MUTATE_TARGET=$work/cells_removed.odb \
    $runner "$floorplan_cases/mutate.tcl" > "$work/cells_removed.mutate.log" 2>&1; then
  expect_fail cells_removed "utilization .* outside" "$work/cells_removed.odb" "$bumps" "$sdcs"
  rm -f "$work/cells_removed.odb" "$work/cells_removed.def"
else
  echo "cells_removed: the recipe did not apply, see $work/cells_removed.mutate.log"
  failed=$((failed + 1))
fi

CHECK_UTILIZATION_BAND= expect_fail no_band "no band is set" "$database" "$bumps" "$sdcs"

# Bump file copies: a bump of the wrong net, a feed point off its pad, a
# line that is not understood, and a file made for another die
awk '!done && /^# +[0-9]+ +[0-9]+ .*(VDD|VSS)/ { sub(/VDD/, "VSX"); sub(/VSS/, "VDD"); sub(/VSX/, "VSS"); done = 1 } { print }' \
  "$bumps" > "$work/bump_net.toml"
expect_fail bump_net "the checkerboard puts" "$database" "$work/bump_net.toml" "$sdcs"

# Half a pitch east of its pad, between two bumps
awk '!done && /^ *\["M9", / { split($0, field, /[][,]/); printf "  [\"M9\", %.3f, %s],\n", field[3] + 25.0, field[4]; done = 1; next } { print }' \
  "$bumps" > "$work/feed_off_pad.toml"
expect_fail feed_off_pad "lies under no pad" "$database" "$work/feed_off_pad.toml" "$sdcs"

{ cat "$bumps"; echo 'sources.VDDA = ['; } > "$work/unparsed.toml"
expect_fail unparsed "unparsed line" "$database" "$work/unparsed.toml" "$sdcs"

sed -E 's/Die ([0-9.]+) x ([0-9.]+) um/Die 228.0 x 114.0 um/' "$bumps" > "$work/other_die.toml"
expect_fail other_die "was made for a die of 228.0 x 114.0 um" "$database" "$work/other_die.toml" "$sdcs"

# Constraints with a clock-path slew limit, and a database that is missing
{ cat constraints/func.sdc; echo 'set_max_transition 60 -clock_path [all_clocks]'; } > "$work/clock_slew.sdc"
expect_fail clock_slew "limits the clock-path slew" "$database" "$bumps" "$sdcs $work/clock_slew.sdc"

expect_fail missing_database "is missing" "$work/none.odb" "$bumps" "$sdcs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
