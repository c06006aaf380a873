#!/bin/bash
# ============================================================================
# run_lanes.sh - testbench runs at 3, 5 and 6 lanes
# ============================================================================
# Usage: tests/run_lanes.sh [LANES ...]   (default: 3 5 6), from any folder.
# Each lane count gets a copy of the package under build/lanes/<n>/ and its
# own simulator build. The runs are the bench runs of design.json, or
# BENCH_RUNS="+test=a;+test=b +seed=2" when set. DESIGN names another
# design description.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes_list=${*:-3 5 6}
jobs=${JOBS:-4}
design=${DESIGN:-design.json}

# One entry of the design description, lists one item a line
field() {
  python3 - "$design" "$1" <<'PY'
import json
import sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
PY
}

period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(field bench.plusargs)
fi
mapfile -t rtl < <(field files)
mapfile -t bench < <(field bench.files)
bench_top=$(field bench.top)
# Kit cells that the RTL instantiates (clock gate, reset synchronizer)
if [ -n "${CELL_MODELS:-}" ]; then
  read -r -a cell_models <<< "$CELL_MODELS"
else
  cell_models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
fi

if [ ${#runs[@]} -eq 0 ] || [ ${#rtl[@]} -eq 0 ]; then
  echo "FAIL: no runs or no RTL files in design.json"
  exit 1
fi

failed=0
for lanes in $lanes_list; do
  work=build/lanes/$lanes
  rm -rf "$work"
  mkdir -p "$work"

  # Package copy with the lane count changed
  sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$lanes;/" rtl/chives_pkg.sv > "$work/chives_pkg.sv"
  if ! grep -Eq "localparam int LANES *= *$lanes;" "$work/chives_pkg.sv"; then
    echo "FAIL lanes=$lanes: LANES not found in rtl/chives_pkg.sv"
    failed=1
    continue
  fi

  sources=("$work/chives_pkg.sv")
  for file in "${rtl[@]}"; do
    [ "$file" = "rtl/chives_pkg.sv" ] || sources+=("$file")
  done
  sources+=(tb/models/*.sv "${bench[@]}" "${cell_models[@]}")

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j "$jobs" \
       --top-module "$bench_top" --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: build, see $work/build.log"
    failed=1
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$work/$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" $run +period_ns="$period_ns" > "$log" 2>&1
    # The simulator's own report lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if grep -q "BENCH PASS" <<< "$last" && ! grep -Eq "BENCH FAIL|%Error" "$log"; then
      echo "pass lanes=$lanes $name"
    else
      echo "FAIL lanes=$lanes $name, see $log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "LANES FAIL"
  exit 1
fi
echo "LANES PASS"
