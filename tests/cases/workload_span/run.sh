#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh - the power window check on good and bad inputs
# ----------------------------------------------------------------------------
# run.sh SPAN.json CONFIG.toml OUT_DIR: the configuration's window must pass
# against its measured span; copies whose window starts one cycle late, has
# no end, ends at a figure's name or names another workload, a span of
# another design, a run log without the bench's pass or with its span line
# cut, and a design file whose bench has no workload run must each fail.
set -u
span=$1
config=$2
out=$3
mkdir -p "$out"
status=0

python3 scripts/workload_span.py check --span "$span" --config "$config" > "$out/good.log" 2>&1 || {
  echo "good_window: FAIL, the configuration's own window did not pass (see $out/good.log)"; exit 1; }
echo "good_window: pass"

# Bad copies of the configuration: only the [power] window lines change
from=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["first_sample_ns"])' "$span")
late=$(python3 -c "print(round($from + 0.941, 3))")
sed "s/^from_ns *=.*/from_ns = $late/" "$config" > "$out/late.toml"
bash scripts/expect_fail.sh late_start 'from_ns .* against' "$out/late.log" \
  python3 scripts/workload_span.py check --span "$span" --config "$out/late.toml" || status=1
sed '/^to_ns *=/d' "$config" > "$out/no_end.toml"
bash scripts/expect_fail.sh no_end 'sets no \[power\] to_ns' "$out/no_end.log" \
  python3 scripts/workload_span.py check --span "$span" --config "$out/no_end.toml" || status=1
sed 's/^to_ns *=.*/to_ns = "last_beam_ns"/' "$config" > "$out/figure.toml"
bash scripts/expect_fail.sh figure_end 'is not a time' "$out/figure.log" \
  python3 scripts/workload_span.py check --span "$span" --config "$out/figure.toml" || status=1
sed 's/^to_ns *=.*/&\nworkload = "test=stall +seed=1"/' "$config" > "$out/other_run.toml"
bash scripts/expect_fail.sh other_workload 'names workload' "$out/other_run.log" \
  python3 scripts/workload_span.py check --span "$span" --config "$out/other_run.toml" || status=1

# A span of another design file
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["design"] = "design.json"; \
  json.dump(d, open(sys.argv[2], "w"))' "$span" "$out/other_design.json"
bash scripts/expect_fail.sh other_design 'the span was measured on' "$out/other_design.log" \
  python3 scripts/workload_span.py check --span "$out/other_design.json" --config "$config" || status=1

# Run logs of another simulator: the good one passes, one without the
# bench's pass and one with its span line cut fail
python3 - "$span" "$out/run.log" <<'PY'
import json, sys
d = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as f:
    f.write(f"SPAN first_sample_ns {d['first_sample_ns']:.3f} last_sample_ns {d['last_sample_ns']:.3f} "
            f"first_beam_ns {d['first_beam_ns']:.3f} last_beam_ns {d['last_beam_ns']:.3f} "
            f"end_ns {d['end_ns']:.3f} samples {d['samples']} beams {d['beams']}\nBENCH PASS\n")
PY
if python3 scripts/workload_span.py check --log "$out/run.log" --config "$config" > "$out/good_log.log" 2>&1; then
  echo "good_log: pass"
else
  echo "good_log: FAIL, a run log of the window did not pass (see $out/good_log.log)"; status=1
fi
grep -v '^BENCH PASS' "$out/run.log" > "$out/no_pass.log.in"
bash scripts/expect_fail.sh log_no_pass 'does not hold BENCH PASS' "$out/no_pass.log" \
  python3 scripts/workload_span.py check --log "$out/no_pass.log.in" --config "$config" || status=1
sed 's/ samples .*//' "$out/run.log" > "$out/cut.log.in"
bash scripts/expect_fail.sh log_cut 'no single readable span line' "$out/cut.log" \
  python3 scripts/workload_span.py check --log "$out/cut.log.in" --config "$config" || status=1

# A design file whose bench has no workload run fails the measure before
# anything is built
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if "workload" not in p]; \
  json.dump(d, open(sys.argv[2], "w"))' design.json "$out/no_workload.json"
bash scripts/expect_fail.sh no_workload_run 'has no +test=workload run' "$out/no_workload.log" \
  python3 scripts/workload_span.py measure --design "$out/no_workload.json" --build "$out/no_workload" \
  --out "$out/no_workload_span.json" || status=1
exit $status
