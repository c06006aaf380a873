# ----------------------------------------------------------------------------
# chives_dbf_overflow.toml - sign-off of the release 1.3 metal change
# ----------------------------------------------------------------------------
include = ["signoff/chives_dbf.limits.toml", "signoff/chives_dbf.bumps.toml", "signoff/chives_dbf.common.toml",
           "signoff/chives_dbf.modes.toml"]
name    = "chives_dbf_overflow"
design  = "eco/overflow/design.json"

# Release 1.3's patched RTL resynthesized, and the metal change of release
# 1.2's layout
[files]
synth = "build/chives_dbf_overflow/synth.v"
def   = "build/chives_dbf_overflow/7_1_fill.def"
gds   = "build/chives_dbf_overflow/7_2_gds.gds"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------
# The start is release 1.2's filled layout. Every cell, fill included,
# stays, and M5 to M9 with V4 to V9 are held, so that only the masks of
# M1 to M4 and V1 to V3 are remade.
[frozen]
start  = "build/chives_dbf_spares/7_1_fill.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.2's base layers are fixed with the chip's, so the change uses its spare cells and new wiring on M1 to M4 only"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# No cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The patch list's own count: 5 new nets on spare outputs, 7 released nets
# that gain or lose a pin, and 3 tie nets whose spare inputs are used. No
# neighbour moves.
[[goal]]
figure = "nets_rerouted"
max    = 15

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
