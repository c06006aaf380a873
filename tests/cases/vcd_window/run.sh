#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh - the VCD window cutter on a small file and its bad inputs
# ----------------------------------------------------------------------------
# run.sh OUT_DIR: a cut of scope tb.dut from 10 to 30 ps must hold its two
# variables, not those of the scope below, with their values at 10 ps as
# the initial values and the changes up to 30 ps shifted by 10 ps; a scope
# that the file lacks, a window past the file's end and a file in ns must
# each fail.
set -u
out=$1
mkdir -p "$out"
cat > "$out/in.vcd" <<'VCD'
$timescale 1 ps $end
$scope module tb $end
$var wire 1 ! tb_clk $end
$scope module dut $end
$var wire 1 " clk $end
$var wire 4 # data [3:0] $end
$scope module sub $end
$var wire 1 $ inner $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
0"
b0000 #
0$
$end
#5
1"
b0001 #
1$
#15
0"
b0010 #
#25
1"
0$
#35
0"
b0011 #
#40
VCD
status=0
python3 scripts/vcd_window.py "$out/in.vcd" tb.dut 10 30 "$out/cut.vcd" > "$out/cut.log" 2>&1 || status=1
expected='$timescale 1 ps $end
$scope module tb $end
$scope module dut $end
$var wire 1 " clk $end
$var wire 4 # data [3:0] $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
1"
b0001 #
$end
#5
0"
b0010 #
#15
1"
#20'
if [ $status -ne 0 ] || [ "$(tail -n +2 "$out/cut.vcd")" != "$expected" ]; then
  echo "good_cut: FAIL, the cut differs from the expected one (see $out/cut.vcd)"
  exit 1
fi
echo "good_cut: pass, two variables, values at 10 ps, changes to 30 ps shifted by 10 ps"
bash scripts/expect_fail.sh other_scope 'has no scope' "$out/scope.log" \
  python3 scripts/vcd_window.py "$out/in.vcd" tb.other 10 30 "$out/scope.vcd" || status=1
bash scripts/expect_fail.sh past_end 'before the window' "$out/end.log" \
  python3 scripts/vcd_window.py "$out/in.vcd" tb.dut 10 90 "$out/end.vcd" || status=1
sed '1s/1 ps/1 ns/' "$out/in.vcd" > "$out/ns.vcd"
bash scripts/expect_fail.sh in_ns 'no timescale of 1 ps' "$out/ns.log" \
  python3 scripts/vcd_window.py "$out/ns.vcd" tb.dut 10 30 "$out/ns_cut.vcd" || status=1
exit $status
