#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - each bad view must fail the view check
# ----------------------------------------------------------------------
set -u

layout=$1
views=$2
work=$3
period=$4
design=chives_dbf
mkdir -p "$work"

passed=0
failed=0

# $1 log, then NAME=FILE pairs that replace the good views, or period=PS
check() {
  local log=$1
  shift
  local -A file=(
    [netlist]=$views/$design.v [lef]=$views/$design.lef
    [ss]=$views/${design}_ss.lib [tt]=$views/${design}_tt.lib [ff]=$views/${design}_ff.lib
    [spef]=$views/${design}_ss.spef [func]=$views/${design}_func.sdc [period]=$period
  )
  local pair
  for pair in "$@"; do
    file[${pair%%=*}]=${pair#*=}
  done
  python3 scripts/check_views.py --def "$layout" --func-period "${file[period]}" \
    --netlist "${file[netlist]}" --lef "${file[lef]}" \
    --lib ss="${file[ss]}" --lib tt="${file[tt]}" --lib ff="${file[ff]}" \
    --spef "${file[spef]}" --sdc "${file[func]}" --sdc "$views/${design}_mbist.sdc" \
    --sdc "$views/${design}_shift.sdc" > "$log" 2>&1
}

# $1 name, $2 expected FAIL text, then NAME=FILE pairs
expect_fail() {
  local name=$1 expected=$2
  shift 2
  if check "$work/$name.log" "$@"; then
    echo "$name: the check passed a bad view"
    failed=$((failed + 1))
  elif grep -q -e "^FAIL .*$expected" "$work/$name.log"; then
    echo "$name: fails as it must"
    passed=$((passed + 1))
  else
    echo "$name: fails, but not with '$expected'"
    failed=$((failed + 1))
  fi
}

if check "$work/clean.log"; then
  echo "clean: passes as it must"
  passed=$((passed + 1))
else
  echo "clean: FAILS, see $work/clean.log"
  failed=$((failed + 1))
fi

# Abstract
sed -e 's/^  PIN bm_ready$/  PIN bm_readx/' -e 's/^  END bm_ready$/  END bm_readx/' \
  "$views/$design.lef" > "$work/pin_renamed.lef"
expect_fail pin_renamed "LEF and DEF pins differ: bm_readx, bm_ready" lef="$work/pin_renamed.lef"

# One micron taller than the die, whatever its size
read -r width height < <(awk '$1 == "SIZE" && $3 == "BY" { print $2, $4; exit }' "$views/$design.lef")
if [ -z "${height:-}" ]; then
  echo "size: $views/$design.lef has no SIZE line"
  exit 1
fi
taller=$(awk -v height="$height" 'BEGIN { printf "%g", height + 1 }')
sed -e "s/^  SIZE $width BY $height ;/  SIZE $width BY $taller ;/" "$views/$design.lef" > "$work/size.lef"
if cmp -s "$views/$design.lef" "$work/size.lef"; then
  echo "size: the SIZE line of $views/$design.lef was not changed"
  exit 1
fi
size_text=$(python3 -c 'import sys; print(f"LEF size {float(sys.argv[1])} x {float(sys.argv[2])} um")' "$width" "$taller")
expect_fail size "$size_text" lef="$work/size.lef"

awk '/^  PIN bm_ready$/ { inside = 1 }
     inside && $1 == "RECT" { $2 = $2 + 0.048; $4 = $4 + 0.048; print "        " $0; inside = 0; next }
     { print }' "$views/$design.lef" > "$work/pin_moved.lef"
expect_fail pin_moved "LEF pin shape differs from the DEF at bm_ready" lef="$work/pin_moved.lef"

awk '/^  PIN VSS$/ { skip = 1 } !skip { print } /^  END VSS$/ { skip = 0 }' \
  "$views/$design.lef" > "$work/ground_missing.lef"
expect_fail ground_missing "LEF and DEF pins differ: VSS" lef="$work/ground_missing.lef"

# Timing models
awk '/pin\("bm_ready"\)/ { inside = 1 }
     inside && /direction : input;/ { sub(/input/, "output"); inside = 0 }
     { print }' "$views/${design}_ss.lib" > "$work/direction.lib"
expect_fail direction "ss Liberty direction differs from the netlist at bm_ready" ss="$work/direction.lib"

sed -e 's/pin("tap_tdo")/pin("tap_tdx")/' "$views/${design}_tt.lib" > "$work/pin_missing.lib"
expect_fail pin_missing "tt Liberty misses tap_tdo" tt="$work/pin_missing.lib"

# The hazard of several corners in one session: a fast view with slow delays
sed -e "s/^library (${design}_ss)/library (${design}_ff)/" -e 's/nom_voltage : 0.63;/nom_voltage : 0.77;/' \
  -e 's/nom_temperature : 100.0;/nom_temperature : 0.0;/' "$views/${design}_ss.lib" > "$work/slow_as_fast.lib"
expect_fail slow_as_fast "worst clock-to-output does not fall from slow to fast" ff="$work/slow_as_fast.lib"

lines=$(wc -l < "$views/${design}_ff.lib")
head -n $((lines / 2)) "$views/${design}_ff.lib" > "$work/truncated.lib"
expect_fail truncated "the library is not closed" ff="$work/truncated.lib"

# Parasitics
# The name map's fifth net, whichever the database's net order puts there
fifth=$(sed -n 's/^\*5 \(\S*\)$/\1/p' "$views/${design}_ss.spef")
sed -e "s/^\*5 .*$/*5 x_missing/" "$views/${design}_ss.spef" > "$work/net_missing.spef"
expect_fail net_missing "misses 1 nets of the netlist: ${fifth//[/\\[}" spef="$work/net_missing.spef"

# Constraints
# The mode is read from the file name
grep -v '^set_driving_cell' "$views/${design}_func.sdc" > "$work/${design}_func.sdc"
expect_fail no_driver "gives no driving cell to" func="$work/${design}_func.sdc"

# The other grades' periods, as their func SDC files set them. A view of
# one grade must fail when checked as another's, and so must a func SDC
# that carries another grade's core clock.
others=$(sed -n -E 's/^set[[:space:]]+func_period[[:space:]]+([0-9.]+)[[:space:]]*$/\1/p' constraints/func.sdc constraints/func_*.sdc \
  | sort -u | grep -v -x -F "$period" || true)
if [ -z "$others" ]; then
  echo "other_grade: no grade in constraints/func*.sdc other than $period ps"
  exit 1
fi
core_clock='^create_clock -name core_clk -period [0-9.]+ '
if [ "$(grep -c -E "$core_clock" "$views/${design}_func.sdc")" != 1 ]; then
  echo "other_grade: $views/${design}_func.sdc has no single core_clk clock"
  exit 1
fi
mkdir -p "$work/other_grade"
for other in $others; do
  expect_fail "checked_as_$other" "_func.sdc clocks are {'core_clk': $period\.0.*}, {'core_clk': $other\.0" \
    period="$other"

  sed -E "s/$core_clock/create_clock -name core_clk -period $other.0000 /" "$views/${design}_func.sdc" \
    > "$work/other_grade/${design}_func.sdc"
  expect_fail "clocked_at_$other" "_func.sdc clocks are {'core_clk': $other\.0.*}, {'core_clk': $period\.0" \
    func="$work/other_grade/${design}_func.sdc"
done

# Netlist
sed -e 's/\bbm_ready\b/bm_readx/g' "$views/$design.v" > "$work/netlist_renamed.v"
expect_fail netlist_renamed "netlist top and DEF pins differ: bm_readx, bm_ready" netlist="$work/netlist_renamed.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
