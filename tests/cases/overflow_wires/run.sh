#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh - bad metal changes must fail the wiring comparison
# ----------------------------------------------------------------------
set -u

start=$1
final=$2
patch_list=$3
work=$4
mkdir -p "$work"

passed=0
failed=0
tally() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

if python3 flow/lib/metal_wires.py compare --start "$start" --final "$final" --report "$work/clean.nets" \
    --patch-list "$patch_list" > "$work/clean.log" 2>&1; then
  echo "clean: passes as it must"
  tally 0
else
  echo "clean: the comparison failed the final DEF, see $work/clean.log"
  tally 1
fi

# Bad layouts, each written from the final DEF by one edit
python3 - "$final" "$work" <<'PY'
import re
import sys

final, work = sys.argv[1:]
text = open(final).read()
nets = text.index("\nNETS ")


def write(name, edited):
    if edited == text:
        sys.exit(f"overflow_wires: the edit for {name} changed nothing")
    open(f"{work}/{name}.def", "w").write(edited)


# A held net's first wire moved by one track
match = re.compile(r"(- _00023_ .*?\+ ROUTED M2 \( )(\d+)", re.S).search(text, nets)
write("held_net_moved", text[:match.start(2)] + str(int(match.group(2)) + 36) + text[match.end(2):])

# A V4 to M7 shape of a changed net dropped
entry = re.compile(r"- net3508 .*?;\n", re.S).search(text, nets)
lines = entry.group(0).split("\n")
held = next(index for index, line in enumerate(lines) if line.strip().startswith("NEW M7"))
write("held_shape_gone", text[:entry.start()] + "\n".join(lines[:held] + lines[held + 1:]) + text[entry.end():])

# A new branch climbing to M5
entry = re.compile(r"- ovf_live_move .*?;\n", re.S).search(text, nets)
climbed = entry.group(0).replace(" ;\n", "\n      NEW M5 ( 147000 60000 ) ( * 61000 ) ;\n", 1)
write("new_above_m4", text[:entry.start()] + climbed + text[entry.end():])

# A spare moved by one site
match = re.compile(r"(- spare_g28_ao22 \S+ \+ PLACED \( )(\d+)").search(text)
write("cell_moved", text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):])
PY

grep -v -e "spare_g23_or2" -e "dr\[28\]" -e "_45749_" "$patch_list" > "$work/short_patch_list.txt"

for entry in "held_net_moved|_00023_ changed, but the patch list does not change it" \
             "held_shape_gone|net3508: held statement" \
             "new_above_m4|ovf_live_move: new statement .* lies above M4" \
             "cell_moved|the DEF differs outside its NETS section"; do
  name=${entry%%|*}
  bash scripts/expect_fail.sh "$name" "FAIL ${entry#*|}" "$work/$name.log" \
    python3 flow/lib/metal_wires.py compare --start "$start" --final "$work/$name.def" \
      --report "$work/$name.nets" --patch-list "$patch_list"
  tally $?
done

bash scripts/expect_fail.sh patch_list_short "FAIL idcode_bit28 changed, but the patch list does not change it" \
  "$work/patch_list_short.log" python3 flow/lib/metal_wires.py compare --start "$start" --final "$final" \
    --report "$work/patch_list_short.nets" --patch-list "$work/short_patch_list.txt"
tally $?

echo "overflow_wires: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
