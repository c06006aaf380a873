#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - layer XOR on small GDS pairs, good and bad
# ----------------------------------------------------------------------
set -u

python=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
check=($python scripts/gds_layers_changed.py --threads 2)

if ! $python tests/cases/gds_layers/make_layouts.py "$work/layouts" > "$work/make_layouts.log" 2>&1; then
  echo "make_layouts: FAIL, see $work/make_layouts.log"
  exit 1
fi
layouts=$work/layouts

# $1 name, $2 new layout, $3 expected summary line
expect_summary() {
  local name=$1 new=$2 expected=$3 summary
  if ! "${check[@]}" "$layouts/base.gds" "$layouts/$new" --output "$work/$name.txt" > "$work/$name.log" 2>&1; then
    echo "$name: FAIL, the check did not run (see $work/$name.log)"
    failed=$((failed + 1))
    return
  fi
  summary=$(grep '^changed: ' "$work/$name.txt")
  if [ "$summary" = "$expected" ]; then
    echo "$name: $summary"
    passed=$((passed + 1))
  else
    echo "$name: FAIL, '$summary' where '$expected' was expected (see $work/$name.txt)"
    failed=$((failed + 1))
  fi
}

# $1 name, $2 expected message, then the two layouts and more options
expect_fail() {
  local name=$1 expected=$2
  shift 2
  if bash scripts/expect_fail.sh "$name" "gds_layers_changed: FAIL .*$expected" "$work/$name.log" \
      "${check[@]}" "$@" --output "$work/$name.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Geometry alone counts
if cmp -s "$layouts/base.gds" "$layouts/copy.gds"; then
  echo "copy: FAIL, the copy carries the same date stamps as the base"
  failed=$((failed + 1))
else
  expect_summary copy copy.gds "changed: none of 5 layers"
fi
expect_summary flat flat.gds "changed: none of 5 layers"

# Changes
expect_summary m2_v2 m2_v2.gds "changed: 2 of 6 layers: M2 drawing (20/0), V2 drawing (25/0)"
expect_summary moved moved.gds "changed: 3 of 5 layers: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0)"
expect_summary label label.gds "changed: 1 of 5 layers: M2 pin (20/251)"
expect_summary macro macro.gds "changed: none of 5 layers"
if ! grep -qx 'placements changed: fakeram_256x64' "$work/macro.txt" 2>/dev/null; then
  echo "macro: FAIL, the moved macro is not listed (see $work/macro.txt)"
  failed=$((failed + 1))
fi

# Inputs that cannot be compared
expect_fail missing "cannot read .*no_such.gds" "$layouts/base.gds" "$layouts/no_such.gds"
expect_fail truncated "cannot read .*truncated.gds: Unexpected end-of-file" "$layouts/base.gds" "$layouts/truncated.gds"
expect_fail not_gds "make_layouts.py is not a GDS file" "$layouts/base.gds" tests/cases/gds_layers/make_layouts.py
expect_fail other_top "top cells differ: chives_dbf in .*, chives_dbf_other in" "$layouts/base.gds" "$layouts/other_top.gds"
expect_fail other_dbu "database units differ" "$layouts/base.gds" "$layouts/other_dbu.gds"
expect_fail empty "empty: top cell chives_dbf holds no shape" "$layouts/empty.gds" "$layouts/base.gds"
expect_fail two_tops "two_tops.gds has 2 top cells" "$layouts/base.gds" "$layouts/two_tops.gds"
expect_fail no_layer_names "no layer properties file" "$layouts/base.gds" "$layouts/copy.gds" \
  --layer-properties "$work/no_such.lyp"

# A failed run leaves no table behind
for name in missing truncated not_gds other_top other_dbu empty two_tops no_layer_names; do
  if [ -e "$work/$name.txt" ]; then
    echo "$name: FAIL, a table was written"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
