# ----------------------------------------------------------------------------
# chives_dbf_fullscale.toml - sign-off of the release 1.1 change
# ----------------------------------------------------------------------------
include = ["signoff/chives_dbf.limits.toml", "signoff/chives_dbf.bumps.toml", "signoff/chives_dbf.common.toml",
           "signoff/chives_dbf.modes.toml"]
name    = "chives_dbf_fullscale"
design  = "eco/fullscale/design.json"

# The patched RTL resynthesized, and the changed release layout
[files]
synth = "build/chives_dbf_fullscale/synth.v"
def   = "build/chives_dbf_fullscale/7_1_fill.def"
gds   = "build/chives_dbf_fullscale/7_2_gds.gds"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------
# The start is release 1.0's hold-repaired routed database before fill, so
# that the new cells and the refill count as added cells only.
[frozen]
start  = "build/chives_dbf/6_3_hold.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.0 is placed in the chip floorplan, so the change adds cells and wires only"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# Set from the patch before the layout run: 15 registers, 163 gates of
# their fan-in and the read term, 4 OR gates, and up to 38 hold buffers.
# Filler and decap are not counted as cells.
[[goal]]
figure = "cells_added"
max    = 220

# 178 new nets, 155 released nets that gain a load, 4 OR inputs, up to 45
# clock, scan enable and scan chain nets, up to 20 nets of hold buffers, and
# half as many again for neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max    = 600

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
