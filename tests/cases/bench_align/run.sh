#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh - release 2.0's bench correction: period sweep, probe and bad cases
# ----------------------------------------------------------------------------
#   run.sh OUT BENCH_1_3 BENCH_2_0 RTL_LIST MODEL_LIST CPUS SIMULATOR...
#
# OUT        output folder, emptied first
# BENCH_1_3  release 1.3's patched bench (chives_dbf_tb.sv)
# BENCH_2_0  release 2.0's bench, the same with grade_1125/tb.patch
# RTL_LIST   file that lists release 2.0's RTL, one file a line
# MODEL_LIST file that lists the SRAM and cell models
# CPUS       cores to use, one run on each at a time, such as "7 8 9 10"
# SIMULATOR  the simulator's command up to its file list, which is given as -f
#
# Runs from the repository's root, since the bench reads its vectors from
# there. Writes sweep.tsv (period, test, offset of the CLEAR's edge, launch
# phase, probe launches and misses, verdict) and cases.txt, and exits 1 if a
# sweep run fails or a bad case passes or fails with another message.

set -u
OUT=$1 BENCH13=$2 BENCH20=$3 RTL_LIST=$4 MODEL_LIST=$5 CPUS=($6)
shift 6
SIM=("$@")
HERE=$(cd "$(dirname "$0")" && pwd)
[ ${#SIM[@]} -gt 0 ] || { echo "bench_align: no simulator command"; exit 1; }
for f in "$BENCH13" "$BENCH20" "$RTL_LIST" "$MODEL_LIST"; do
  [ -f "$f" ] || { echo "bench_align: $f is missing"; exit 1; }
done
rm -rf "$OUT" && mkdir -p "$OUT/logs"
OUT=$(cd "$OUT" && pwd)

# Periods: every 10 ps from 0.85 to 1.0 ns, and the grade's and release
# 1.3's periods with the two at which a launch or an aligning edge meets a
# core edge
PERIODS="0.850 0.860 0.870 0.880 0.888 0.889 0.890 0.900 0.910 0.920 0.930 0.934
         0.940 0.941 0.950 0.960 0.970 0.980 0.990 1.000"

# ============================================================================
# Benches and RTL copies
# ============================================================================

# The probe copy of release 2.0's bench
python3 "$HERE/probe.py" "$BENCH20" "$OUT/probe_tb.sv" || exit 1

# The reference read at byte 2's ring edge, 35 ns after the aligning
# negedge, where the locked bench put its window: the launch 20 ns later is
# then not guarded. With the probe, which must see the launch elsewhere.
sed 's/^  localparam longint FS_LAUNCH_PS = 55000;$/  localparam longint FS_LAUNCH_PS = 35000;/' \
  "$OUT/probe_tb.sv" > "$OUT/byte2_tb.sv"
if cmp -s "$OUT/probe_tb.sv" "$OUT/byte2_tb.sv"; then
  echo "bench_align: FS_LAUNCH_PS not found in $BENCH20"; exit 1
fi

# No guard band: at 888 ps no launch of residue 0 meets a core edge, so
# this must still pass there, with every launch where the probe expects it
sed 's/^  localparam longint FS_GUARD_PS = 50;$/  localparam longint FS_GUARD_PS = 0;/' \
  "$OUT/probe_tb.sv" > "$OUT/guard0_tb.sv"
if cmp -s "$OUT/probe_tb.sv" "$OUT/guard0_tb.sv"; then
  echo "bench_align: FS_GUARD_PS not found in $BENCH20"; exit 1
fi

# RTL copies with one flag's clear placed before its set
rtl_copy() {
  local name=$1 patch=$2
  mkdir -p "$OUT/$name/rtl"
  xargs cp -t "$OUT/$name/rtl/" < "$RTL_LIST" || { echo "bench_align: cannot copy the RTL of $RTL_LIST"; exit 1; }
  patch --quiet --forward --batch --fuzz=0 -p1 -d "$OUT/$name" < "$HERE/$patch" \
    || { echo "bench_align: $patch does not apply"; exit 1; }
  sed "s#.*/#$OUT/$name/rtl/#" "$RTL_LIST" > "$OUT/$name/rtl.f"
}
rtl_copy overflow_clear_first overflow_clear_first.patch
rtl_copy fullscale_clear_first fullscale_clear_first.patch

# files.f for a bench and an RTL list
file_list() {
  { echo "$1"; cat "$2" "$MODEL_LIST"; } > "$3"
}
file_list "$OUT/probe_tb.sv" "$RTL_LIST" "$OUT/probe.f"
file_list "$OUT/byte2_tb.sv" "$RTL_LIST" "$OUT/byte2.f"
file_list "$OUT/guard0_tb.sv" "$RTL_LIST" "$OUT/guard0.f"
file_list "$BENCH13" "$RTL_LIST" "$OUT/release_1_3.f"
file_list "$BENCH20" "$OUT/overflow_clear_first/rtl.f" "$OUT/overflow_clear_first.f"
file_list "$BENCH20" "$OUT/fullscale_clear_first/rtl.f" "$OUT/fullscale_clear_first.f"

# ============================================================================
# Runs
# ============================================================================

# One job a line: name, file list, plusargs
JOBS=$OUT/jobs.txt
: > "$JOBS"
for period in $PERIODS; do
  echo "sweep_overflow_$period probe.f +test=overflow +next=errors +period_ns=$period" >> "$JOBS"
  echo "sweep_fullscale_$period probe.f +test=fullscale +period_ns=$period" >> "$JOBS"
done
cat >> "$JOBS" <<EOF
release_1_3_overflow_0.888 release_1_3.f +test=overflow +next=errors +period_ns=0.888
release_1_3_overflow_0.941 release_1_3.f +test=overflow +next=errors +period_ns=0.941
overflow_clear_first_0.888 overflow_clear_first.f +test=overflow +next=errors +period_ns=0.888
overflow_clear_first_0.941 overflow_clear_first.f +test=overflow +next=errors +period_ns=0.941
fullscale_clear_first_0.888 fullscale_clear_first.f +test=fullscale +period_ns=0.888
fullscale_clear_first_0.941 fullscale_clear_first.f +test=fullscale +period_ns=0.941
byte2_reference_0.888 byte2.f +test=overflow +next=errors +period_ns=0.888
guard_zero_overflow_0.888 guard0.f +test=overflow +next=errors +period_ns=0.888
guard_zero_fullscale_0.888 guard0.f +test=fullscale +period_ns=0.888
EOF

# Each core takes every n-th job in turn
lane() {
  local index=$1 cpu=$2 n=0
  while read -r name list args; do
    if [ $((n % ${#CPUS[@]})) -eq "$index" ]; then
      # shellcheck disable=SC2086
      timeout 600 taskset -c "$cpu" "${SIM[@]}" -f "$OUT/$list" $args > "$OUT/logs/$name.log" 2>&1
      echo "EXIT $?" >> "$OUT/logs/$name.log"
    fi
    n=$((n + 1))
  done < "$JOBS"
}
for i in "${!CPUS[@]}"; do
  lane "$i" "${CPUS[$i]}" &
done
wait

# ============================================================================
# Verdicts
# ============================================================================
status=0

# A run passes on BENCH PASS as its last bench line, exit 0 and no error
passed() {
  local log=$1
  grep -q '^EXIT 0$' "$log" && ! grep -q 'BENCH FAIL\|^ERROR' "$log" \
    && [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ]
}

printf 'period_ns\ttest\toffset\tphase_ps\tprobe_launches\tprobe_misses\tverdict\n' > "$OUT/sweep.tsv"
for period in $PERIODS; do
  for test in overflow fullscale; do
    log=$OUT/logs/sweep_${test}_$period.log
    if [ $test = overflow ]; then
      line=$(grep 'clear at the overflow beat: offset' "$log" | tail -n 1)
    else
      line=$(grep 'set and clear on one edge at offset' "$log" | tail -n 1)
    fi
    offset=$(echo "$line" | sed -n 's/.* offset \([0-9-]*\).*/\1/p')
    phase=$(echo "$line" | sed -n 's/.* launch phase \([0-9]*\) ps.*/\1/p')
    probe=$(grep '^PROBE [0-9]* launches checked' "$log" | tail -n 1)
    launches=$(echo "$probe" | awk '{ print $2 }')
    misses=$(echo "$probe" | awk '{ print $5 }')
    verdict=PASS
    if ! passed "$log" || [ -z "$offset" ] || [ -z "$phase" ] || [ -z "$probe" ] \
       || [ "$misses" != 0 ] || [ "$launches" = 0 ]; then
      verdict=FAIL
      status=1
    fi
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$period" "$test" "${offset:-?}" "${phase:-?}" \
      "${launches:-?}" "${misses:-?}" "$verdict" >> "$OUT/sweep.tsv"
  done
done
column -t "$OUT/sweep.tsv"

# name, expected outcome (pass, or the message that the failing run prints)
: > "$OUT/cases.txt"
expect() {
  local name=$1 message=$2 log=$OUT/logs/$1.log line
  if [ "$message" = pass ]; then
    if passed "$log"; then line="$name: PASS, passes as it must"
    else line="$name: FAIL, does not pass (log $log)"; status=1; fi
  elif passed "$log"; then
    line="$name: FAIL, passes but must fail with '$message'"; status=1
  elif grep -q -- "$message" "$log"; then
    line="$name: PASS, fails with: $(grep -m 1 -- "$message" "$log" | cut -c 1-200)"
  else
    line="$name: FAIL, fails without '$message' (log $log)"; status=1
  fi
  echo "$line" | tee -a "$OUT/cases.txt"
}
expect release_1_3_overflow_0.888 'clear at the overflow beat: STATUS 04, expected overflow kept'
expect release_1_3_overflow_0.941 pass
expect overflow_clear_first_0.888 'set against clear fault: clear at the overflow beat'
expect overflow_clear_first_0.941 'set against clear fault: clear at the overflow beat'
expect fullscale_clear_first_0.888 'set against clear fault: clear against set'
expect fullscale_clear_first_0.941 'set against clear fault: clear against set'
expect byte2_reference_0.888 'misalignment: clear at the overflow beat'
for name in guard_zero_overflow_0.888 guard_zero_fullscale_0.888; do
  if grep -q '^PROBE [0-9]* launches checked, 0 misses' "$OUT/logs/$name.log"; then
    expect $name pass
  else
    echo "$name: FAIL, no probe line with 0 misses" | tee -a "$OUT/cases.txt"; status=1
  fi
done
if grep -q '^PROBE MISS' "$OUT/logs/byte2_reference_0.888.log"; then
  echo "byte2_reference_0.888 probe: PASS, $(grep -m 1 '^PROBE MISS' "$OUT/logs/byte2_reference_0.888.log")" \
    | tee -a "$OUT/cases.txt"
else
  echo "byte2_reference_0.888 probe: FAIL, the probe sees no misplaced launch" | tee -a "$OUT/cases.txt"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "bench_align: PASS, $(grep -c PASS "$OUT/sweep.tsv") sweep runs and $(wc -l < "$OUT/cases.txt") cases"
else
  echo "bench_align: FAIL, see $OUT/sweep.tsv and $OUT/cases.txt"
fi
exit $status
