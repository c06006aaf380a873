#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - bad patch lists must stop the metal change stage
# ----------------------------------------------------------------------
set -u

runner=$1
patch_list=$2
build=$3
work=$build/test_patch
mkdir -p "$work"

passed=0
failed=0
tally() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# The connection step on release 1.2's database, with one edit each
edit() {
  sed -e "$2" "$patch_list" > "$work/$1.txt"
  if cmp -s "$patch_list" "$work/$1.txt"; then
    echo "$1: the edit changed nothing"
    return 1
  fi
}

patch_case() {
  local name=$1 pattern=$2
  mkdir -p "$work/$name"
  ln -sfn "$(realpath "$build/start.odb")" "$work/$name/start.odb"
  bash scripts/expect_fail.sh "$name" "$pattern" "$work/$name.log" \
    env FLOW_BUILD="$work/$name" PATCH_LIST="$work/$name.txt" $runner flow/chives_dbf/metal_patch.tcl
  tally $?
}

edit wrong_old 's/^move  _49160_ A2 _09247_ /move  _49160_ A2 _10922_ /' && \
  patch_case wrong_old "metal patch: _49160_ A2 is not on _10922_"
edit released_as_spare 's/^spare spare_g23_or2 /spare _79108_ /' && \
  patch_case released_as_spare "metal patch: _79108_ is not a spare cell"
edit no_such_pin 's/^spare spare_g28_inv1     A=_09247_/spare spare_g28_inv1     Z=_09247_/' && \
  patch_case no_such_pin "metal patch: spare_g28_inv1 has no pin Z"
edit short_tap 's/^tap   _45749_ M2 153.639 10.449/tap   _45749_ M2 153.639/' && \
  patch_case short_tap "tap needs NET LAYER X Y"
edit two_drivers 's/Y=ovf_idle/Y=ovf_resync/' && \
  patch_case two_drivers "metal patch: net ovf_resync has 2 drivers"

# A net that gains a pin without a tap line stops the cut before routing
edit no_tap '/^tap   _10922_ /d' && {
  bash scripts/expect_fail.sh no_tap "net _10922_ gains .* and has no tap line" "$work/no_tap.log" \
    python3 flow/lib/metal_wires.py prune --def "$build/6_1_patch.def" --pins "$build/reports/patch_pins.txt" \
      --patch-list "$work/no_tap.txt" --output "$work/no_tap.def" --plan "$work/no_tap.plan" \
      --report "$work/no_tap.report"
  tally $?
}

echo "overflow_patch: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
