#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - each bad spare layout must fail the inventory check
# ----------------------------------------------------------------------
set -u

layout=$1
work=$2
units=$3
dont_use=$4
shift 4
lefs=("$@")
mkdir -p "$work"

passed=0
failed=0
check=(python3 eco/spares/inventory.py check --units "$units" --dont-use "$dont_use")

# $1 name, $2 layout, $3 expected FAIL text, then more options of the check
expect_fail() {
  local name=$1 bad=$2 expected=$3
  shift 3
  if [ "$bad" != "$layout" ] && cmp -s "$layout" "$bad"; then
    echo "$name: the bad layout does not differ from the good one"
    failed=$((failed + 1))
  elif bash scripts/expect_fail.sh "$name" "^FAIL .*$expected" "$work/$name.log" \
      "${check[@]}" --def "$bad" --output "$work/$name.tsv" "$@" --lef "${lefs[@]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  [ "$bad" = "$layout" ] || rm -f "$bad"
}

# $1 input, $2 output: section counts set to the statements left
recount() {
  awk 'NR == FNR {
         if ($1 == "COMPONENTS") section = "components"
         else if ($1 == "NETS") section = "nets"
         else if ($1 == "END") section = ""
         else if ($1 == "-" && section != "") count[section]++
         next
       }
       $1 == "COMPONENTS" { print "COMPONENTS " count["components"] " ;"; next }
       $1 == "NETS" { print "NETS " count["nets"] " ;"; next }
       { print }' "$1" "$1" > "$2"
}

# $1 regular expression of instance names, $2 input, $3 output: the cells
# go with their nets of the same names and their pins on other nets
remove_cells() {
  awk -v names="^($1)\$" '
    $1 == "COMPONENTS" { section = "components" }
    $1 == "NETS" { section = "nets" }
    $1 == "END" { section = "" }
    section == "components" && $1 == "-" && $2 ~ names { next }
    section == "nets" && $1 == "-" && $2 ~ names && $NF != ";" { skip = 1; next }
    section == "nets" && $1 == "-" && $2 ~ names { next }
    skip { if ($NF == ";") skip = 0; next }
    section == "nets" {
      kept = ""
      removed = 0
      for (field = 1; field <= NF; field++) {
        if ($field == "(" && $(field + 1) ~ names) { field += 3; removed = 1; continue }
        kept = kept " " $field
      }
      if (removed) { print "     " kept; next }
    }
    { print }' "$2" > "$3.cut"
  recount "$3.cut" "$3"
  rm -f "$3.cut"
}

# $1 pin token to add, $2 input, $3 output, $4 signal, clock or a net name:
# the token goes on that net or on the first released net of that use
add_to_net() {
  awk -v token="$1" -v which="$4" '
    $1 == "NETS" { nets = 1 }
    nets && !done && $1 == "-" {
      if (which == "signal") chosen = $2 !~ /^spare_/ && !/USE CLOCK/
      else if (which == "clock") chosen = $2 !~ /^spare_/ && /USE CLOCK/
      else chosen = $2 == which
      if (chosen) { sub(/^ *- [^ ]+/, "& " token); done = 1 }
    }
    { print }' "$2" > "$3"
}

# $1 pin token, $2 input, $3 output: the token is taken off every net
remove_from_nets() {
  local pattern
  pattern=$(printf '%s' "$1" | sed -e 's/[()]/\\\\&/g')
  awk -v pattern=" $pattern" '$1 == "NETS" { nets = 1 } nets { gsub(pattern, "") } { print }' "$2" > "$3"
}

# The good layout and its table
if "${check[@]}" --def "$layout" --output "$work/clean.tsv" --lef "${lefs[@]}" > "$work/clean.log" 2>&1; then
  echo "clean: passes as it must"
  passed=$((passed + 1))
else
  echo "clean: FAILS, see $work/clean.log"
  failed=$((failed + 1))
fi
group=$(awk -F'\t' 'NR == 2 { print $1 }' "$work/clean.tsv" 2>/dev/null)
if [ -z "$group" ]; then
  echo "clean: no group in $work/clean.tsv"
  exit 1
fi

# Outputs and inputs
add_to_net "( spare_${group}_nand2_0 Y )" "$layout" "$work/output_connected.def" signal

# A used spare is no longer listed as free
spare=spare_${group}_nand2_0
nearest=(python3 eco/spares/inventory.py nearest --cell "$spare" --kind NAND2x1 --count 1000)
"${nearest[@]}" --def "$layout" --lef "${lefs[@]}" > "$work/nearest_clean.log" 2>&1
"${nearest[@]}" --def "$work/output_connected.def" --lef "${lefs[@]}" > "$work/nearest_used.log" 2>&1
if grep -q " $spare " "$work/nearest_clean.log" && ! grep -q " $spare " "$work/nearest_used.log" \
    && [ "$(grep -c NAND2x1 "$work/nearest_used.log")" -eq $(($(grep -c NAND2x1 "$work/nearest_clean.log") - 1)) ]; then
  echo "nearest_used: $spare is listed free on the good layout only"
  passed=$((passed + 1))
else
  echo "nearest_used: FAIL, $spare is listed wrongly (see $work/nearest_clean.log, $work/nearest_used.log)"
  failed=$((failed + 1))
fi

expect_fail output_connected "$work/output_connected.def" "output: spare_${group}_nand2_0 Y drives net"

remove_from_nets "( spare_${group}_nand2_0 A )" "$layout" "$work/untied.cut"
add_to_net "( spare_${group}_nand2_0 A )" "$work/untied.cut" "$work/untied.def" signal
rm -f "$work/untied.cut"
expect_fail input_untied "$work/untied.def" "tie: spare_${group}_nand2_0 A is on net .*, not on a tie-low net of $group"

remove_from_nets "( spare_${group}_sdfh0 CLK )" "$layout" "$work/clock.cut"
add_to_net "( spare_${group}_sdfh0 CLK )" "$work/clock.cut" "$work/clock.def" clock
rm -f "$work/clock.cut"
expect_fail clock_net "$work/clock.def" "clock: spare_${group}_sdfh0 CLK is on clock net"

remove_from_nets "( spare_${group}_sdfh0 SI )" "$layout" "$work/scan_in.cut"
add_to_net "( spare_${group}_sdfh0 SI )" "$work/scan_in.cut" "$work/scan_in.def" signal
rm -f "$work/scan_in.cut"
expect_fail scan_in "$work/scan_in.def" "scan: spare_${group}_sdfh0 SI is on net .*, which is not a tie net"

add_to_net "( spare_${group}_sdfh0 QN )" "$layout" "$work/scan_out.def" signal
expect_fail scan_out "$work/scan_out.def" "scan: spare_${group}_sdfh0 QN drives net"

# A released pin on a tie net
released=$(awk '$1 == "NETS" { nets = 1 }
                nets && $1 == "-" && $2 !~ /^spare_/ && $3 == "(" && $4 != "PIN" { print "( " $4 " " $5 " )"; exit }' "$layout")
add_to_net "$released" "$layout" "$work/tie_shared.def" "spare_${group}_lo0"
expect_fail tie_shared "$work/tie_shared.def" "tie: tie net spare_${group}_lo0 also reaches"

# Reach of the control units
ring_groups=$(awk -F'\t' 'NR > 1 && ("," $13 ",") ~ /,ring_node,/ { printf "%s%s", sep, $1; sep = "|" }' "$work/clean.tsv")
if [ -z "$ring_groups" ]; then
  echo "ring_node_groups: no group reaches the ring node in $work/clean.tsv"
  failed=$((failed + 1))
else
  remove_cells "spare_($ring_groups)_.*" "$layout" "$work/ring_node_groups.def"
  expect_fail ring_node_groups "$work/ring_node_groups.def" "unit: ring_node register .* spare flops within"
fi

sed -e 's/^\( *- spare_g[0-9]*_dffasr0\) DFFASRHQNx1_ASAP7_75t_L /\1 SDFHx1_ASAP7_75t_L /' \
  "$layout" > "$work/reset_as_scan.def"
expect_fail reset_as_scan "$work/reset_as_scan.def" "unit: tap register .* 0 reset spare flops"

remove_cells "spare_g[0-9]+_dffasr0" "$layout" "$work/reset_removed.def"
expect_fail reset_removed "$work/reset_removed.def" "unit: tap register .* 0 reset spare flops"

# Reach of every cell: one group left
others=$(awk -F'\t' -v keep="$group" 'NR > 1 && $1 != keep { printf "%s%s", sep, $1; sep = "|" }' "$work/clean.tsv")
remove_cells "spare_($others)_.*" "$layout" "$work/one_group.def"
expect_fail one_group "$work/one_group.def" "reach: .* from the nearest group $group, over 40 um"

# Kinds
sed -e "s/^\( *- spare_${group}_nand2_0\) NAND2x1_ASAP7_75t_L /\1 NAND2xp33_ASAP7_75t_L /" \
  "$layout" > "$work/xp_kind.def"
expect_fail xp_kind "$work/xp_kind.def" "dont-use: NAND2xp33_ASAP7_75t_L matches the don't-use pattern"

expect_fail gate_barred "$layout" "dont-use: AO22x1_ASAP7_75t_L matches the don't-use pattern AO22x1_" \
  --dont-use 'AO22x1_*'

# A spare scan flop stands for the flop that synthesis maps
expect_fail twin_barred "$layout" \
  "dont-use: SDFHx1_ASAP7_75t_L (tested as its synthesized twin DFFHQNx1_ASAP7_75t_L) matches" \
  --dont-use 'DFFHQNx1_*'

sed -e "s/^\( *- spare_${group}_inv0\) INVx2_ASAP7_75t_L /\1 INVx2_ASAP7_75t_R /" "$layout" > "$work/vt.def"
expect_fail regular_vt "$work/vt.def" "vt: spare_${group}_inv0 is INVx2_ASAP7_75t_R, not LVT"

remove_cells "spare_${group}_xor2" "$layout" "$work/mix.def"
expect_fail gate_missing "$work/mix.def" "mix: group $group misses xor2"

# Inputs that cannot be read whole
{ cat "$units"; printf 'stray_unit\n'; } > "$work/units_unparsed.txt"
expect_fail units_unparsed "$layout" "input: .*expected NAME any|reset PATTERN" --units "$work/units_unparsed.txt"

{ cat "$units"; printf 'renamed_unit    any     u_no_such_unit.*\n'; } > "$work/units_unmatched.txt"
expect_fail unit_unmatched "$layout" "unit: renamed_unit matches no register" --units "$work/units_unmatched.txt"

remove_cells "spare_.*" "$layout" "$work/no_spares.def"
expect_fail no_spares "$work/no_spares.def" "spares: no spare cell"

lines=$(wc -l < "$layout")
head -n $((lines / 2)) "$layout" > "$work/truncated.def"
expect_fail truncated "$work/truncated.def" "input: "

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
