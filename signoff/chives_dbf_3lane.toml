# ----------------------------------------------------------------------------
# chives_dbf_3lane.toml - sign-off of release 3.0, the three-lane part
# ----------------------------------------------------------------------------
# The part's own limits (release 1.0's clocks, budgets, drop and layers,
# the SRAM power of 11 macros, one subcarrier every 11 cycles) in place of
# release 1.0's, with the part's own bumps and the common parts and modes
# of the 1.0625 GHz grade
include = ["signoff/chives_dbf_3lane.limits.toml", "signoff/chives_dbf_3lane.bumps.toml",
           "signoff/chives_dbf.common.toml", "signoff/chives_dbf.modes.toml"]
name    = "chives_dbf_3lane"
design  = "part_3lane/design.json"

# Release 1.3's patched RTL with LANES = 3 and the part's IDCODE,
# synthesized at 941 ps and laid out on an outline of its own
[files]
synth = "build/chives_dbf_3lane/synth.v"
def   = "build/chives_dbf_3lane/7_1_fill.def"
gds   = "build/chives_dbf_3lane/7_2_gds.gds"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# The specification's peak-power workload has every lane busy. The bench's
# workload run holds its sample stream until set A and half of set B's
# checkpoint words have moved, so every lane is idle for its first 11%.
# Power, and the drop at that power, are taken from the rising core_clk
# edge at which the first sample beat moves to the one at which the last
# beam beat moves; make power-window-NAME measures both edges on the bench
# and fails where they differ from these.
[power]
from_ns = 1557.592
to_ns   = 13987.261
