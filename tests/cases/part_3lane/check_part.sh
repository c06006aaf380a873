#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_part.sh - four-lane and broken copies must fail the part check
# ----------------------------------------------------------------------
set -u

package=$1
netlist=$2
log=$3
four_lane_package=$4
four_lane_netlist=$5
work=$6
shift 6
targets=("$@")
mkdir -p "$work"

passed=0
failed=0
tally() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

check=(python3 part_3lane/check_part.py "${targets[@]}")

# $1 name, $2 expected FAIL text, then the inputs of the check
expect_fail() {
  local name=$1 expected=$2
  shift 2
  bash scripts/expect_fail.sh "$name" "^FAIL $expected" "$work/$name.log" "${check[@]}" "$@"
  tally $?
}

# $1 input, $2 output, $3 awk condition on an instance's first line: the
# instance statements that match are left out
drop_instances() {
  awk "skip { if (/\\);\$/) skip = 0; next } $3 { skip = 1; next } { print }" "$1" > "$2"
  if cmp -s "$1" "$2"; then
    echo "drop_instances: nothing matched '$3' in $1"
    return 1
  fi
}

if "${check[@]}" --package "$package" --netlist "$netlist" --log "$log" > "$work/clean.log" 2>&1; then
  echo "clean: passes as it must"
  tally 0
else
  echo "clean: FAILS, see $work/clean.log"
  tally 1
fi

# Release 1.3's four-lane package and netlist, each condition on its own
expect_fail four_lane "package: .* sets LANES = 4, the part has 3" \
  --package "$four_lane_package" --netlist "$four_lane_netlist"
grep -q "^FAIL netlist: 12 macros" "$work/four_lane.out" \
  && grep -q "^FAIL cells: .* outside" "$work/four_lane.out"
status=$?
[ $status -eq 0 ] && echo "four_lane_all: macros and cells fail as well" \
  || echo "four_lane_all: FAIL, the four-lane netlist passed the macro or cell condition (see $work/four_lane.out)"
tally $status

# The part's package with four lanes
sed -E 's/(localparam int LANES *= *)3;/\14;/' "$package" > "$work/lanes_4.sv"
expect_fail lanes_4 "package: .* sets LANES = 4, the part has 3" --package "$work/lanes_4.sv" --netlist "$netlist"

sed -E 's/(localparam int LANES *= *)3;/\1(4 - 1);/' "$package" > "$work/lanes_expression.sv"
expect_fail lanes_expression "package: .* sets LANES to '(4 - 1)', not a number" \
  --package "$work/lanes_expression.sv" --netlist "$netlist"

# One step memory, then one bank, taken out of the part's netlist
if drop_instances "$netlist" "$work/step_removed.v" '!done && /^  fakeram7_64x28 / && (done = 1)'; then
  expect_fail step_removed "netlist: 10 macros (8 fakeram_256x64, 2 fakeram7_64x28)" \
    --package "$package" --netlist "$work/step_removed.v"
else
  tally 1
fi
if drop_instances "$netlist" "$work/bank_removed.v" '!done && /^  fakeram_256x64 / && (done = 1)'; then
  expect_fail bank_removed "netlist: 10 macros (7 fakeram_256x64, 3 fakeram7_64x28)" \
    --package "$package" --netlist "$work/bank_removed.v"
else
  tally 1
fi

# A quarter of the standard cells taken out: macros and package still good
if drop_instances "$netlist" "$work/cells_removed.v" '/^  [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / && (++cell % 4 == 0)'; then
  expect_fail cells_removed "cells: .* outside 20%" --package "$package" --netlist "$work/cells_removed.v"
else
  tally 1
fi

# One cell taken out against the synthesis log's figure
if drop_instances "$netlist" "$work/one_cell.v" '!done && /^  [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / && (done = 1)'; then
  expect_fail log_differs "log: .* differs from the synthesis log's" \
    --package "$package" --netlist "$work/one_cell.v" --log "$log"
else
  tally 1
fi

# Inputs that cannot be read whole
{ cat "$netlist"; printf 'module extra;\nendmodule\n'; } > "$work/two_modules.v"
expect_fail two_modules "netlist: .* holds 2 modules" --package "$package" --netlist "$work/two_modules.v"

{ cat "$netlist"; printf 'stray words;\n'; } > "$work/unparsed.v"
expect_fail unparsed "netlist: statement .* not understood" --package "$package" --netlist "$work/unparsed.v"

grep -v 'localparam int LANES' "$package" > "$work/no_lanes.sv"
expect_fail no_lanes "package: .* sets LANES 0 times" --package "$work/no_lanes.sv" --netlist "$netlist"

expect_fail missing_netlist "netlist: .*No such file" --package "$package" --netlist "$work/none.v"

rm -f "$work"/*.v
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
