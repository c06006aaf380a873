# ----------------------------------------------------------------------------
# chives_dbf_spares.toml - sign-off of the release 1.2 spare cells
# ----------------------------------------------------------------------------
include = ["signoff/chives_dbf.limits.toml", "signoff/chives_dbf.bumps.toml", "signoff/chives_dbf.common.toml",
           "signoff/chives_dbf.modes.toml"]
name    = "chives_dbf_spares"
design  = "eco/fullscale/design.json"

# The function is release 1.1's: its patched RTL, resynthesized netlist and
# bench, on the layout with the spares
[files]
synth = "build/chives_dbf_fullscale/synth.v"
def   = "build/chives_dbf_spares/7_1_fill.def"
gds   = "build/chives_dbf_spares/7_2_gds.gds"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------
# The start is release 1.1's hold-repaired routed database before fill.
# Logic rather than the netlist is kept, because the hold stage, run again
# over every endpoint, may buffer a released path.
[frozen]
start  = "build/chives_dbf_fullscale/6_3_hold.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "release 1.1 is placed in the chip floorplan; the change adds only spare cells, their tie cells and tie nets, all named spare_*, which no released cell or net uses"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# Set from the planned groups before the layout run: 31 groups of 16 spares
# and 2 tie-low cells, a tie-high cell in each of the 4 TAP groups, and up
# to 10 hold buffers. Filler and decap are not counted as cells.
[[goal]]
figure = "cells_added"
max    = 572

# 66 tie nets, 20 nets of up to 10 hold buffers, and up to 150 released
# nets that the router moves aside around the 562 new cells
[[goal]]
figure = "nets_rerouted"
max    = 240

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
