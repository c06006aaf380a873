#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - bad release 1.3 layouts and patch lists fail the inventory
# ----------------------------------------------------------------------
set -u

layout=$1
work=$2
units=$3
dont_use=$4
patch_list=$5
shift 5
lefs=("$@")
mkdir -p "$work"

passed=0
failed=0
check=(python3 eco/spares/inventory.py check --units "$units" --dont-use "$dont_use")

# $1 name, $2 layout, $3 patch list, $4 expected FAIL text, then more
# options of the check
expect_fail() {
  local name=$1 bad=$2 list=$3 expected=$4
  shift 4
  if [ "$bad" = "$layout" ] && [ "$list" = "$patch_list" ] && [ $# -eq 0 ]; then
    echo "$name: FAIL, neither the layout nor the patch list is bad"
    failed=$((failed + 1))
  elif [ "$bad" != "$layout" ] && cmp -s "$layout" "$bad"; then
    echo "$name: FAIL, the bad layout does not differ from the good one"
    failed=$((failed + 1))
  elif [ "$list" != "$patch_list" ] && cmp -s "$patch_list" "$list"; then
    echo "$name: FAIL, the bad patch list does not differ from the good one"
    failed=$((failed + 1))
  elif bash scripts/expect_fail.sh "$name" "^FAIL .*$expected" "$work/$name.log" \
      "${check[@]}" --def "$bad" --patch-list "$list" --output "$work/$name.tsv" "$@" --lef "${lefs[@]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  [ "$bad" = "$layout" ] || rm -f "$bad"
}

# $1 input, $2 output: the NETS count set to the nets left
recount() {
  awk 'NR == FNR {
         if ($1 == "NETS") nets = 1
         else if ($1 == "END") nets = 0
         else if (nets && $1 == "-") count++
         next
       }
       $1 == "NETS" { print "NETS " count " ;"; next }
       { print }' "$1" "$1" > "$2"
}

# $1 pin token to add, $2 input, $3 output, $4 signal or a net name: the
# token goes on that net or on the first released signal net
add_to_net() {
  awk -v token="$1" -v which="$4" '
    $1 == "NETS" { nets = 1 }
    nets && !done && $1 == "-" {
      if (which == "signal") chosen = $2 !~ /^spare_/ && !/USE CLOCK/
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

# $1 net line without its leading blanks, $2 input, $3 output
add_net() {
  awk -v line="$1" '$1 == "END" && $2 == "NETS" { print "    " line } { print }' "$2" > "$3.added"
  recount "$3.added" "$3"
  rm -f "$3.added"
}

# ============================================================================
# Good layout and patch list
# ============================================================================

if "${check[@]}" --def "$layout" --patch-list "$patch_list" --output "$work/clean.tsv" \
    --lef "${lefs[@]}" > "$work/clean.log" 2>&1; then
  echo "clean: passes as it must"
  passed=$((passed + 1))
else
  echo "clean: FAILS, see $work/clean.log"
  failed=$((failed + 1))
fi

# First used spare, its output and one of its inputs, from the patch list
read -r spare output output_net input input_net < <(awk '
  $1 == "spare" {
    output = input = ""
    for (field = 3; field <= NF; field++) {
      split($field, pair, "=")
      if (pair[1] ~ /^(Y|QN|Q)$/) { output = pair[1]; output_net = pair[2] }
      else if (input == "") { input = pair[1]; input_net = pair[2] }
    }
    if (output != "" && input != "") { print $2, output, output_net, input, input_net; exit }
  }' "$patch_list")
if [ -z "${input_net:-}" ]; then
  echo "clean: no spare line with an output and an input in $patch_list"
  exit 1
fi
group=$(printf '%s' "$spare" | sed -e 's/^spare_\(g[0-9]*\)_.*/\1/')

# A gate with pins A and Y in the same group, left free by the patch list
free=
for cell in xor2 nor2_0 nor2_1 nand2_0 nand2_1 buf0 buf1 inv0 inv1 or2 and2; do
  if ! grep -qE "^ *spare +spare_${group}_${cell} " "$patch_list"; then
    free=spare_${group}_$cell
    break
  fi
done
if [ -z "$free" ]; then
  echo "clean: every gate of $group is used, no free one to connect"
  exit 1
fi

# ============================================================================
# Connections the patch list does not hold
# ============================================================================

add_to_net "( $free Y )" "$layout" "$work/extra_output.def" signal
expect_fail extra_output "$work/extra_output.def" "$patch_list" \
  "output: $free Y drives net .*, on a spare that the patch list does not use"

remove_from_nets "( $free A )" "$layout" "$work/free_untied.cut"
add_to_net "( $free A )" "$work/free_untied.cut" "$work/free_untied.def" signal
rm -f "$work/free_untied.cut"
expect_fail free_input_untied "$work/free_untied.def" "$patch_list" \
  "tie: $free A is on net .*, not on a tie-[a-z]* net of $group, on a spare that the patch list does not use"

# The layout uses a spare that the list leaves out, so it is no longer free
grep -vE "^ *spare +$spare " "$patch_list" > "$work/spare_omitted.txt"
expect_fail spare_omitted "$layout" "$work/spare_omitted.txt" \
  "output: $spare $output drives net $output_net, on a spare that the patch list does not use"

# A used pin that the list leaves out must still be tied
sed -E "s/^( *spare +$spare .*) $input=[^ ]+/\1/" "$patch_list" > "$work/input_omitted.txt"
expect_fail input_omitted "$layout" "$work/input_omitted.txt" \
  "tie: $spare $input is on net $input_net, not on a tie-[a-z]* net of $group, a pin that the patch list leaves tied"

released=$(awk '$1 == "NETS" { nets = 1 }
                nets && $1 == "-" && $2 !~ /^spare_/ && $3 == "(" && $4 != "PIN" { print "( " $4 " " $5 " )"; exit }' "$layout")
add_to_net "$released" "$layout" "$work/extra_load.def" "$output_net"
expect_fail extra_load "$work/extra_load.def" "$patch_list" \
  "load: net $output_net of $spare $output also reaches"

driver=$(awk '$1 == "NETS" { nets = 1 }
              nets && $1 == "-" && $2 !~ /^spare_/ && !/USE CLOCK/ {
                for (field = 3; field + 2 <= NF; field++)
                  if ($field == "(" && $(field + 1) ~ /^_[0-9]+_$/ && $(field + 2) == "Y") {
                    print "( " $(field + 1) " Y )"; exit
                  }
              }' "$layout")
add_to_net "$driver" "$layout" "$work/second_driver.def" "$output_net"
expect_fail second_driver "$work/second_driver.def" "$patch_list" "driver: net $output_net has 2 drivers"

# ============================================================================
# Connections the patch list holds and the layout lacks
# ============================================================================

remove_from_nets "( $spare $output )" "$layout" "$work/output_open.def"
expect_fail output_open "$work/output_open.def" "$patch_list" \
  "used: $spare $output is on no net, the patch list puts it on $output_net"

remove_from_nets "( $spare $input )" "$layout" "$work/input_moved.cut"
add_to_net "( $spare $input )" "$work/input_moved.cut" "$work/input_moved.def" signal
rm -f "$work/input_moved.cut"
expect_fail input_moved "$work/input_moved.def" "$patch_list" \
  "used: $spare $input is on net .*, the patch list puts it on $input_net"

read -r moved pin old new < <(awk '$1 == "move" && $2 ~ /^[A-Za-z0-9_.]+$/ { print $2, $3, $4, $5; exit }' "$patch_list")
if [ -z "${new:-}" ]; then
  echo "move_undone: no move line with a plain instance name in $patch_list"
  failed=$((failed + 1))
else
  remove_from_nets "( $moved $pin )" "$layout" "$work/move_undone.cut"
  add_to_net "( $moved $pin )" "$work/move_undone.cut" "$work/move_undone.def" "$old"
  rm -f "$work/move_undone.cut"
  expect_fail move_undone "$work/move_undone.def" "$patch_list" \
    "move: $moved $pin is on net $old, the patch list moves it from $old to $new"
fi

# ============================================================================
# Patch lists that name what the layout lacks
# ============================================================================

{ cat "$patch_list"; echo "spare spare_g99_xor2 A=$input_net Y=stray_net"; } > "$work/not_spare.txt"
expect_fail not_spare "$layout" "$work/not_spare.txt" "patch: spare_g99_xor2 is not a spare of the layout"

{ cat "$patch_list"; echo "spare spare_${group}_tielo0 L=stray_net"; } > "$work/tie_cell.txt"
expect_fail tie_cell "$layout" "$work/tie_cell.txt" "patch: spare_${group}_tielo0 is a tie cell"

sed -E "s/^( *spare +$spare .*) $input=/\1 Z9=/" "$patch_list" > "$work/no_pin.txt"
expect_fail no_pin "$layout" "$work/no_pin.txt" "patch: $spare \\(.*\\) has no signal pin Z9"

sed -E "s/^( *spare +$spare .*) $output=[^ ]+/\1/" "$patch_list" > "$work/no_output.txt"
expect_fail no_output "$layout" "$work/no_output.txt" "patch: $spare is listed without its output"

sed -E "s/^( *spare +$spare .*) $input=[^ ]+/\1 $input=spare_${group}_lo0/" "$patch_list" > "$work/tie_listed.txt"
expect_fail tie_listed "$layout" "$work/tie_listed.txt" "patch: $spare $input is listed on tie net spare_${group}_lo0"

{ cat "$patch_list"; echo "move u_no_such_cell A $input_net stray_net"; } > "$work/move_unknown.txt"
expect_fail move_unknown "$layout" "$work/move_unknown.txt" "move: u_no_such_cell is not a cell of the layout"

{ cat "$patch_list"; echo "move $free A spare_${group}_lo0 $input_net"; } > "$work/move_spare.txt"
expect_fail move_spare "$layout" "$work/move_spare.txt" "patch: move names spare $free"

# ============================================================================
# Patch lists that cannot be read whole
# ============================================================================

{ cat "$patch_list"; echo "spare $free A"; } > "$work/not_pair.txt"
expect_fail not_pair "$layout" "$work/not_pair.txt" "input: .*: 'A' is not PIN=NET"

{ cat "$patch_list"; echo "swap $free $spare"; } > "$work/keyword.txt"
expect_fail unknown_keyword "$layout" "$work/keyword.txt" "input: .*: 'swap' is not spare, move or tap"

{ cat "$patch_list"; grep -E "^ *spare +$spare " "$patch_list"; } > "$work/listed_twice.txt"
expect_fail listed_twice "$layout" "$work/listed_twice.txt" "input: .*: spare $spare is listed twice"

{ cat "$patch_list"; echo "move $moved $pin"; } > "$work/short_move.txt"
expect_fail short_move "$layout" "$work/short_move.txt" "input: .*: expected move INSTANCE PIN OLD NEW"

{ cat "$patch_list"; echo "tap $input_net"; } > "$work/bare_tap.txt"
expect_fail bare_tap "$layout" "$work/bare_tap.txt" "input: .*: expected tap NET and its tap point"

expect_fail missing_list "$layout" "$work/no_such_list.txt" "input: cannot read patch list"

# ============================================================================
# Reach over free spares only
# ============================================================================

# The unit with the fewest free gates loses enough of them to fall one
# below its rule: each is used, with its output on a net of its own
read -r unit register gates < <(awk '
  /fewest free spares within/ { table = 1; next }
  table && $1 == "unit" { next }
  table && NF == 7 && ($5 < fewest || fewest == "") { fewest = $5; unit = $1; register = $7 }
  table && NF != 7 { table = 0 }
  END { print unit, register, fewest }' "$work/clean.log")
reach=$(sed -n 's/.*free spares within \([0-9.]*\) um of a unit register.*/\1/p' "$work/clean.log")
rule=$(sed -n 's/.*free spares within .*limits [0-9]* flops, \([0-9]*\) gates.*/\1/p' "$work/clean.log")
if [ -z "${gates:-}" ] || [ -z "$reach" ] || [ -z "$rule" ]; then
  echo "below_rule: no unit table in $work/clean.log"
  failed=$((failed + 1))
else
  take=$((gates - rule + 1))
  python3 eco/spares/inventory.py nearest --def "$layout" --cell "$register" --count 1000 --lef "${lefs[@]}" \
    > "$work/below_rule_nearest.log" 2>&1
  awk -v take="$take" -v reach="$reach" 'NR > 1 && $1 <= reach + 0 && $3 !~ /^(SDFH|DFFASR)/ && count < take { print $2; count++ }' \
    "$work/below_rule_nearest.log" > "$work/below_rule_spares.txt"
  cp "$patch_list" "$work/below_rule.txt"
  cp "$layout" "$work/below_rule.def"
  index=0
  while read -r name; do
    index=$((index + 1))
    echo "spare $name Y=below_rule_$index" >> "$work/below_rule.txt"
    add_net "- below_rule_$index ( $name Y ) + USE SIGNAL ;" "$work/below_rule.def" "$work/below_rule.next"
    mv -f "$work/below_rule.next" "$work/below_rule.def"
  done < "$work/below_rule_spares.txt"

  if [ "$index" -ne "$take" ]; then
    echo "below_rule: $index free gates within $reach um of $register, $take wanted"
    failed=$((failed + 1))
  elif "${check[@]}" --def "$work/below_rule.def" --patch-list "$work/below_rule.txt" \
      --output "$work/below_rule.tsv" --lef "${lefs[@]}" > "$work/below_rule.out" 2>&1 \
      && match=$(grep -m 1 "^inventory: below rule: $unit, .* fewer than $rule free spare gates" "$work/below_rule.out"); then
    echo "below_rule: passes with the unit listed: $match"
    passed=$((passed + 1))
  else
    echo "below_rule: FAIL, $unit is not listed below its rule on a passing check (see $work/below_rule.out)"
    failed=$((failed + 1))
  fi
  expect_fail below_rule_strict "$work/below_rule.def" "$work/below_rule.txt" \
    "unit: $unit register .* spare gates within $reach um, $rule needed" --strict
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
