#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - DRC window coverage of cells and boxes, good and bad
# ----------------------------------------------------------------------
set -u

python=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

if ! $python tests/cases/drc_windows/make_windows.py "$work/die" > "$work/make_windows.log" 2>&1; then
  echo "make_windows: FAIL, see $work/make_windows.log"
  exit 1
fi
die=$work/die
check=($python scripts/drc_windows.py --def "$die/layout.def" --lef "$die/cells.lef")
draws=("a=$die/a" "b=$die/b")

# $1 name, then the box lines
boxes() {
  local name=$1
  shift
  printf '%s\n' "$@" > "$work/$name.boxes"
}

# $1 name, then the command
run_pass() {
  local name=$1
  shift
  if "$@" > "$work/$name.out" 2>&1; then
    echo "$name: passes as it must"
    passed=$((passed + 1))
  else
    echo "$name: FAIL, see $work/$name.out"
    failed=$((failed + 1))
  fi
}

# $1 name, then the options and draws
expect_pass() {
  local name=$1
  shift
  run_pass "$name" "${check[@]}" "$@"
}

# $1 name, $2 what the report shows; the report must equal NAME.expected
expect_report() {
  local name=$1 text=$2
  if cmp -s "$work/$name.expected" "$work/$name.out"; then
    echo "${name}_report: $text"
    passed=$((passed + 1))
  else
    echo "${name}_report: FAIL, the report differs from $work/$name.expected (see $work/$name.out)"
    failed=$((failed + 1))
  fi
}

# $1 name, $2 expected text, then the options and draws
expect_fail() {
  local name=$1 expected=$2
  shift 2
  if bash scripts/expect_fail.sh "$name" "$expected" "$work/$name.log" "${check[@]}" "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Cells alone, as before boxes were read
expect_pass cells "${draws[@]}"
cat > "$work/cells.expected" <<'END'
die 240.0 x 120.0 um, 288 windows, 2 with standard cells, 2 cells
draw      windows  new  tiles covered
a               2    2    2
b               1    1    3
tiles with cells never drawn: 0 []
tiles without cells, never drawn: 285
cells outside every drawn window: 0 of 2
END
expect_report cells "the report is the cell report alone"

# A die of 223.6 x 111.8 um has 23 x 12 windows of 9.72 x 9.32 um: the
# last two columns' windows each hold their cell
if ! $python tests/cases/drc_windows/make_windows.py "$work/narrow" narrow > "$work/make_narrow.log" 2>&1; then
  echo "make_windows narrow: FAIL, see $work/make_narrow.log"
  exit 1
fi
run_pass narrow $python scripts/drc_windows.py --def "$work/narrow/layout.def" --lef "$work/narrow/cells.lef" \
  "d=$work/narrow/d"
cat > "$work/narrow.expected" <<'END'
die 223.6 x 111.8 um, 276 windows, 2 with standard cells, 2 cells
draw      windows  new  tiles covered
d               2    2    2
tiles with cells never drawn: 0 []
tiles without cells, never drawn: 274
cells outside every drawn window: 0 of 2
END
expect_report narrow "276 windows, the two drawn ones hold the cells"

# Every box inside a window
boxes covered "# changed wires and used spares" \
  "net_first 11.0 11.0 15.0 11.072" \
  "spare_g00_nand2_0 31.0 12.0 31.216 12.27" \
  "net_second 12 31 18 31.072" \
  "net_edge 10 10 20 10.072"
expect_pass covered --boxes "$work/covered.boxes" "${draws[@]}"
if grep -Eq '^net_second +12.000 +31.000 +18.000 +31.072  b$' "$work/covered.out"; then
  echo "covered_draw: net_second is listed with draw b"
  passed=$((passed + 1))
else
  echo "covered_draw: FAIL, net_second is not listed with draw b (see $work/covered.out)"
  failed=$((failed + 1))
fi

# Boxes alone leave the cells out: draw c misses u_second
expect_pass boxes_without_cells --boxes "$work/covered.boxes" "${draws[@]}" "c=$die/c"
boxes first_window "net_first 11.0 11.0 15.0 11.072"
expect_pass first_window --boxes "$work/first_window.boxes" "c=$die/c"

# Boxes not covered
boxes uncovered "net_first 11.0 11.0 15.0 11.072" "net_far 50 50 52 50.072"
expect_fail uncovered "^boxes outside every drawn window: 1 of 2" --boxes "$work/uncovered.boxes" "${draws[@]}"
if grep -Eq '^net_far .* none$' "$work/uncovered.out"; then
  echo "uncovered_listed: net_far is listed as drawn by none"
  passed=$((passed + 1))
else
  echo "uncovered_listed: FAIL, net_far is not listed as uncovered (see $work/uncovered.out)"
  failed=$((failed + 1))
fi

boxes straddling "net_across 15 15 35 15.072"
expect_fail straddling "^boxes outside every drawn window: 1 of 1" --boxes "$work/straddling.boxes" "${draws[@]}"

boxes past_edge "net_past 11 11 20.001 11.072"
expect_fail past_edge "^boxes outside every drawn window: 1 of 1" --boxes "$work/past_edge.boxes" "${draws[@]}"

# Cells and boxes together: the cells still count
printf 'cell\nu_second\n' > "$work/second.cells"
expect_fail cell_with_boxes "^cells outside every drawn window: 1 of 1" \
  --cells "$work/second.cells" --boxes "$work/first_window.boxes" "c=$die/c"

# Box files that cannot be read whole
boxes short_line "net_first 11.0 11.0 15.0"
expect_fail short_line "short_line.boxes line 1 is not 'name x0 y0 x1 y1'" --boxes "$work/short_line.boxes" "${draws[@]}"

boxes not_number "net_first 11.0 11.0 15.0 eleven"
expect_fail not_number "not_number.boxes line 1 is not 'name x0 y0 x1 y1'" --boxes "$work/not_number.boxes" "${draws[@]}"

boxes off_die "net_off 230 100 250 101"
expect_fail off_die "off_die.boxes line 1 is not a box inside the die" --boxes "$work/off_die.boxes" "${draws[@]}"

boxes inverted "net_inverted 15 11 11 11.072"
expect_fail inverted "inverted.boxes line 1 is not a box inside the die" --boxes "$work/inverted.boxes" "${draws[@]}"

boxes no_box "# nothing changed"
expect_fail no_box "no_box.boxes lists no box" --boxes "$work/no_box.boxes" "${draws[@]}"

expect_fail no_file "drc_windows: cannot read .*no_such.boxes: No such file" --boxes "$work/no_such.boxes" "${draws[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
