#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh - bad inputs of the power breakdown, each of which must fail it
# ----------------------------------------------------------------------------
# run.sh INSTANCES DEF ACTIVITY OUT_DIR -- BREAKDOWN_ARGS...
# INSTANCES, DEF and ACTIVITY are a sign-off power run's table, the layout
# that it read and its activity (pin densities); BREAKDOWN_ARGS are the
# breakdown's other arguments (--lef, --liberty, --macro-mw). The good
# inputs must pass; then a register renamed out of every unit, a table row
# that the DEF lacks, a register without clock activity and a table line
# cut short must each fail for their own cause.
set -u
instances=$1 def=$2 activity=$3 out=$4
shift 5
mkdir -p "$out"

if python3 scripts/power_breakdown.py --instances "$instances" --def "$def" --activity "$activity" --output "$out/good.tsv" "$@" \
     > "$out/good.log" 2>&1; then
  echo "good_inputs: pass, $(grep '^total' "$out/good.tsv" | cut -f 2) mW"
else
  echo "good_inputs: FAIL, the breakdown fails on the run's own inputs (see $out/good.log)"
  exit 1
fi

# Bad copies: one staging register renamed to a name of no unit in the
# table and the DEF; a row for an instance that the DEF lacks; that
# register's clock pin taken out of the activity; a row cut short
python3 - "$instances" "$def" "$activity" "$out" <<'PY' || exit 1
import sys
instances, def_path, activity, out = sys.argv[1:]
rows = open(instances).read().split("\n")
register = next((r.split("\t")[0] for r in rows[1:]
                 if r.startswith("u_smp_stage.count_k") and "\tSDF" in r), None)
if register is None:
    sys.exit(f"bad copies: no staging count register in {instances}")
stray = "stray_" + register[len("u_smp_stage."):]
with open(f"{out}/unclassed.tsv", "w") as stream:
    stream.write("\n".join(stray + r[len(register):] if r.split("\t")[0] == register else r for r in rows))
escaped = register.replace("[", "\\[").replace("]", "\\]")
text = open(def_path).read()
if text.count(escaped) == 0:
    sys.exit(f"bad copies: {register} is not in {def_path}")
open(f"{out}/unclassed.def", "w").write(text.replace(escaped, stray.replace("[", "\\[").replace("]", "\\]")))
with open(f"{out}/ghost.tsv", "w") as stream:
    stream.write("\n".join(rows).rstrip("\n") + "\nghost_cell\tINVx1_ASAP7_75t_R\t1e-06\t1e-06\t0.0\t2e-06\n")
with open(f"{out}/cut.tsv", "w") as stream:
    stream.write("\n".join(rows).rstrip("\n") + "\ncut_line\tINVx1_ASAP7_75t_R\n")
pin = register.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$") + ".CLK)"
lines = open(activity).read().split("\n")
kept = [line for line in lines if pin not in line]
if len(kept) == len(lines):
    sys.exit(f"bad copies: no clock pin of {register} in {activity}")
open(f"{out}/no_clock.tcl", "w").write("\n".join(kept))
tcl_name = register.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
tcl_stray = stray.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
open(f"{out}/unclassed.tcl", "w").write("\n".join(line.replace(tcl_name + ".", tcl_stray + ".") for line in lines))
PY

status=0
bash scripts/expect_fail.sh unclassed 'fall in no class' "$out/unclassed.log" \
  python3 scripts/power_breakdown.py --instances "$out/unclassed.tsv" --def "$out/unclassed.def" --activity "$out/unclassed.tcl" \
  --output "$out/unclassed.out.tsv" "$@" || status=1
bash scripts/expect_fail.sh not_in_def 'are not in the DEF' "$out/ghost.log" \
  python3 scripts/power_breakdown.py --instances "$out/ghost.tsv" --def "$def" --activity "$activity" --output "$out/ghost.out.tsv" "$@" || status=1
bash scripts/expect_fail.sh no_clock 'have no clock activity' "$out/no_clock.log" \
  python3 scripts/power_breakdown.py --instances "$instances" --def "$def" --activity "$out/no_clock.tcl" --output "$out/no_clock.out.tsv" "$@" \
  || status=1
bash scripts/expect_fail.sh unread_line 'unread line' "$out/cut.log" \
  python3 scripts/power_breakdown.py --instances "$out/cut.tsv" --def "$def" --activity "$activity" --output "$out/cut.out.tsv" "$@" || status=1
exit $status
