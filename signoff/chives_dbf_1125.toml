# ----------------------------------------------------------------------------
# chives_dbf_1125.toml - sign-off of release 2.0, the 1.125 GHz grade
# ----------------------------------------------------------------------------
# The grade's own limits (core_clk at 0.888 ns, the SRAM power scaled with
# the clock) in place of release 1.0's, whose SRAM power would then be set
# twice, with the shared bumps and common parts, which hold no period
include = ["signoff/chives_dbf_1125.limits.toml", "signoff/chives_dbf.bumps.toml", "signoff/chives_dbf.common.toml"]
name    = "chives_dbf_1125"
design  = "grade_1125/design.json"

# Release 1.3's patched RTL synthesized at 888 ps and laid out again
[files]
synth = "build/chives_dbf_1125/synth.v"
def   = "build/chives_dbf_1125/7_1_fill.def"
gds   = "build/chives_dbf_1125/7_2_gds.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_1125.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist_1125.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1125.sdc"]

# ----------------------------------------------------------------------------
# The slot
# ----------------------------------------------------------------------------
# A new base layout in release 1.3's slot: its ports, pin shapes, pin order
# and outline are those of release 1.3's filled layout
[frozen]
start  = "build/chives_dbf_overflow/7_1_fill.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in in release 1.3's slot: chip integration swaps the views and keeps the pins, the bumps and the outline"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# The specification's peak-power workload has every lane busy. The bench's
# workload run holds its sample stream until set A and half of set B's
# checkpoint words have moved, so every lane is idle for its first 15%.
# Power, and the drop at that power, are taken from the rising core_clk
# edge at which the first sample beat moves to the one at which the last
# beam beat moves; make power-window-NAME measures both edges on the bench
# and fails where they differ from these.
[power]
from_ns = 1474.317
to_ns   = 10007.109
