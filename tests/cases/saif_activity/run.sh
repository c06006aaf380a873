#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh - the net activity reader on a small SAIF file and its bad copies
# ----------------------------------------------------------------------------
# run.sh OUT_DIR: a two-net file must give each net's transitions per ns
# and duty, with the nets of an instance below the scope left out; a file
# without a DURATION, one with a net line that does not read and a scope
# that the file lacks must each fail.
set -u
out=$1
mkdir -p "$out"
cat > "$out/good.saif" <<'SAIF'
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "test")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 10000)
(INSTANCE tb
(INSTANCE dut
(NET
(a\[0\] (T0 2500) (T1 7500) (TX 0) (TC 20))
(_001_ (T0 10000) (T1 0) (TX 0) (TC 0))
)
(INSTANCE u\.mem
(NET
(inner (T0 5000) (T1 5000) (TX 0) (TC 100))
)
)
)
)
)
SAIF
status=0
python3 scripts/saif_activity.py "$out/good.saif" tb/dut "$out/good.txt" > "$out/good.log" 2>&1 || status=1
expected=$'{a\\[0\\]} 2 0.75\n{_001_} 0 0'
if [ $status -ne 0 ] || [ "$(cat "$out/good.txt")" != "$expected" ]; then
  echo "good_file: FAIL, expected two nets at 2/ns and 0 (see $out/good.txt)"
  exit 1
fi
echo "good_file: pass, $(wc -l < "$out/good.txt") nets, the instance below the scope left out"

sed '/^(DURATION/d' "$out/good.saif" > "$out/no_duration.saif"
bash scripts/expect_fail.sh no_duration 'has no DURATION or TIMESCALE' "$out/no_duration.log" \
  python3 scripts/saif_activity.py "$out/no_duration.saif" tb/dut "$out/no_duration.txt" || status=1
sed 's/^(_001_ (T0 10000)/(_001_ (T0 ten)/' "$out/good.saif" > "$out/unread.saif"
bash scripts/expect_fail.sh unread_net 'unread line' "$out/unread.log" \
  python3 scripts/saif_activity.py "$out/unread.saif" tb/dut "$out/unread.txt" || status=1
bash scripts/expect_fail.sh other_scope 'has no nets in scope' "$out/scope.log" \
  python3 scripts/saif_activity.py "$out/good.saif" tb/other "$out/scope.txt" || status=1
exit $status
