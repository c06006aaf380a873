#!/usr/bin/env bash
# ----------------------------------------------------------------------
# drop_east.sh - bad drop results must fail the east bus stage reading
# ----------------------------------------------------------------------
set -u

dir=$1
bumps=$2
limits=$3
work=$4
mkdir -p "$work"

passed=0
failed=0
tally() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

reading=(python3 part_3lane/drop_east.py --scale 1.25 --supply 0.70 --out "$work/east.tsv")

# $1 name, $2 expected text, then the inputs of the reading
expect_fail() {
  local name=$1 expected=$2
  shift 2
  bash scripts/expect_fail.sh "$name" "$expected" "$work/$name.log" "${reading[@]}" "$@"
  tally $?
}

# $1 name: a copy of the analysis folder's text files
copy_dir() {
  mkdir -p "$work/$1"
  cp "$dir"/analysis.tsv "$dir"/VDD.voltage.csv "$dir"/VSS.voltage.csv "$work/$1/"
}

if "${reading[@]}" --dir "$dir" --bumps "$bumps" --limits "$limits" > "$work/clean.log" 2>&1; then
  echo "clean: passes as it must"
  tally 0
else
  echo "clean: FAILS, see $work/clean.log"
  tally 1
fi

# The stage's pins gone from the VSS results
copy_dir no_stage
grep -v '^u_dlb_stage2\.' "$dir/VSS.voltage.csv" > "$work/no_stage/VSS.voltage.csv"
expect_fail no_stage "^FAIL VSS: no pin of u_dlb_stage2" --dir "$work/no_stage" --bumps "$bumps" --limits "$limits"

# A limit that the stage's drop exceeds
sed -E 's/^ir_drop_pct *=.*/ir_drop_pct = 0.1/' "$limits" > "$work/low_limit.toml"
expect_fail low_limit "^FAIL VDD: east bus stage .* of the 0.125% limit" --dir "$dir" --bumps "$bumps" \
  --limits "$work/low_limit.toml"

# A voltage line cut short, and an analysis at another supply
copy_dir short_line
sed -i '2s/,[^,]*$//' "$work/short_line/VDD.voltage.csv"
expect_fail short_line "VDD.voltage.csv:2: 5 fields, 6 expected" --dir "$work/short_line" --bumps "$bumps" \
  --limits "$limits"

copy_dir other_supply
sed -i 's/^supply_v\t.*/supply_v\t0.77/' "$work/other_supply/analysis.tsv"
expect_fail other_supply "the analysis ran at 0.77 V, not 0.7 V" --dir "$work/other_supply" --bumps "$bumps" \
  --limits "$limits"

expect_fail missing_results "No such file" --dir "$work/none" --bumps "$bumps" --limits "$limits"

rm -rf "$work/no_stage" "$work/short_line" "$work/other_supply"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
