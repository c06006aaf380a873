# ----------------------------------------------------------------------------
# chives_dbf_lowpower.toml - sign-off of release 4.0, the power-recovered grade
# ----------------------------------------------------------------------------
# Release 4.0's own limits (release 1.0's at 941 ps with the slot's die area
# and the power goal) in place of release 1.0's, with the shared bumps,
# common parts and release 1.0's timing modes, which hold no limit
include = ["signoff/chives_dbf_lowpower.limits.toml", "signoff/chives_dbf.bumps.toml", "signoff/chives_dbf.common.toml",
           "signoff/chives_dbf.modes.toml"]
name    = "chives_dbf_lowpower"
design  = "lowpower/design.json"

# Release 1.3's patched RTL synthesized at 941 ps and laid out again
[files]
synth = "build/chives_dbf_lowpower/synth.v"
def   = "build/chives_dbf_lowpower/7_1_fill.def"
gds   = "build/chives_dbf_lowpower/7_2_gds.gds"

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
from_ns = 1557.592
to_ns   = 10599.661
