# ----------------------------------------------------------------------------
# chives_dbf.toml - sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = ["signoff/chives_dbf.limits.toml", "signoff/chives_dbf.bumps.toml", "signoff/chives_dbf.common.toml",
           "signoff/chives_dbf.modes.toml"]
design  = "design.json"

[files]
synth = "build/chives_dbf/synth.v"
def   = "build/chives_dbf/7_1_fill.def"
gds   = "build/chives_dbf/7_2_gds.gds"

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
