#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh - the net activity reader on a small SAIF file and its bad copies
# ----------------------------------------------------------------------------
# run.sh OUT_DIR: a two-net file must give each net's transitions per ns
# and duty, with the nets of an instance below the scope left out; a file
# without a DURATION, one with a net line that does not read and a scope
# that the file lacks must each fail. The same file less a later file of the
# same run must give the activity between the two start times; a later file
# that lacks a net or has more toggles, and a wrong span, must each fail.
set -u
out=$1
mkdir -p "$out"
# The lines before the nets, with the file's DURATION in ps
saif_head() {
  printf '%s\n' '(SAIFILE' '(SAIFVERSION "2.0")' '(DIRECTION "backward")' '(DESIGN )' \
    '(PROGRAM_NAME "test")' '(DIVIDER / )' '(TIMESCALE 1 ps)' "(DURATION $1)"
}
{ saif_head 10000; cat <<'SAIF'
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
} > "$out/good.saif"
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
{ saif_head 4000; cat <<'SAIF'
(INSTANCE tb
(INSTANCE dut
(NET
(a\[0\] (T0 1000) (T1 3000) (TX 0) (TC 8))
(_001_ (T0 4000) (T1 0) (TX 0) (TC 0))
)
)
)
)
SAIF
} > "$out/later.saif"
python3 scripts/saif_activity.py "$out/good.saif" tb/dut "$out/span.txt" --minus "$out/later.saif" --span-ns 6 \
  > "$out/span.log" 2>&1 || status=1
if [ "$(cat "$out/span.txt" 2>/dev/null)" != "$expected" ]; then
  echo "span: FAIL, expected the same two nets over 6 ns (see $out/span.txt)"
  status=1
else
  echo "span: pass, 12 toggles and 4.5 ns at 1 over 6 ns"
fi
sed '/^(_001_/d' "$out/later.saif" > "$out/later_lacks.saif"
bash scripts/expect_fail.sh span_other_nets 'hold different nets' "$out/lacks.log" \
  python3 scripts/saif_activity.py "$out/good.saif" tb/dut "$out/lacks.txt" --minus "$out/later_lacks.saif" \
  --span-ns 6 || status=1
sed 's/(TC 8)/(TC 28)/' "$out/later.saif" > "$out/later_more.saif"
bash scripts/expect_fail.sh span_falls 'less activity' "$out/more.log" \
  python3 scripts/saif_activity.py "$out/good.saif" tb/dut "$out/more.txt" --minus "$out/later_more.saif" \
  --span-ns 6 || status=1
bash scripts/expect_fail.sh span_length 'not 7.000' "$out/length.log" \
  python3 scripts/saif_activity.py "$out/good.saif" tb/dut "$out/length.txt" --minus "$out/later.saif" \
  --span-ns 7 || status=1
exit $status
