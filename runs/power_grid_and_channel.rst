=====================================
Power grid sizing and the bus channel
=====================================

The first grid (M5 0.12 um at 4.32 um, M6 0.288 at 5.4, M7 0.544 at 10.8,
M8 1.6 at 10.8, one M9 pair of 2.4 um under each bump column) was sized from
the stock platform's values. Its drop was estimated on the first placed
design, and the grid was then widened layer by layer. The same netlist as in
layout_first_pass.rst was used (LANES = 4, 41,271 cells).

1 Drop estimates
================

Each estimate is the flow's own static analysis in a scratch session. The
power is that of the slow-corner Liberty with an input activity of 0.2,
151 mW in all, and the SRAMs draw what their Liberty gives (about 3 mW each,
the 64x28 too). The sources are the feed points of
``signoff/chives_dbf.bumps.toml``. The limit that these are compared with is
2.4% of the 0.7 V supply.

The placed design gave the drops below for each grid. Only the named layers
changed from one row to the next.

=========================================================  ========  ========
Grid                                                       VDD       VSS
=========================================================  ========  ========
First grid, one feed strap under each pad                  9.0%      7.4%
M7 at 5.4 um, M8 2.0 um at 6.4 um, M9 pairs at 12.5 um     5.4%      4.4%
and M5 at 2.16 um                                          4.8%      3.7%
or M6 at 2.7 um instead                                    5.0%      3.9%
or M7 1.088 um wide instead                                4.9%      4.0%
or M9 2.0 um pairs at 6.25 um instead                      4.8%      3.9%
M5 2.16, M6 4.32, M7 1.088, M9 pairs at 6.25, all four     3.4%      2.5%
=========================================================  ========  ========

The drop was spread over the whole die rather than in one spot, and fell
with every layer that was strengthened, so all four changes were kept. M6
went to 4.32 um rather than 2.7 um, because at 2.7 um its straps would take
27% of the channel's M6 tracks, over the quarter that the bus leaves them.
With the pads feeding every strap of their own net beneath them (three
straps at a 6.25 um pair pitch) the routed design gave 2.9% on VDD and
2.0% on VSS. The worst VDD point was the lane 0 step memory, whose Liberty
power of about 3 mW enters through a small pin area. Its M5 macro straps
were halved to a 2.16 um pitch.

The sized grid on the routed design gave the figures below.

=====================================  ==========  ==========
Point                                  VDD         VSS
=====================================  ==========  ==========
Worst instance pin                     16.1 mV     13.2 mV
Worst standard cell                    15.2 mV     13.2 mV
Share of the 0.7 V supply              2.30%       1.89%
=====================================  ==========  ==========

2 Grid after sizing
===================

The grid is in ``flow/chives_dbf/settings.tcl``. Its straps after this run
are below. The M7 straps were later narrowed to 0.544 um at a 2.7 um pitch
for the deck's width limit (layout_signoff_checks.rst).
Each layer pair is joined by the kit's via arrays, M6 to M7 at a 78 nm cut
pitch and M8 to M9 at 114 nm.

=====  ==============  ===========  =========  ================================
Layer  Direction       Width um     Pitch um   Notes
=====  ==============  ===========  =========  ================================
M1     horizontal      0.018        0.54       rails along the rows
M2     horizontal      0.018        0.54       followpins over the rails
M5     vertical        0.120        2.16       also over the macros, to M4 pins
M6     horizontal      0.288        4.32       16% of the channel's M6 tracks
M7     vertical        1.088        5.40
M8     horizontal      2.000        6.40
M9     vertical        2.000        6.25       one pair centred on each bump
=====  ==============  ===========  =========  ================================

3 Bus channel
=============

``scripts/channel_usage.py`` counts the horizontal wires that cross a
vertical cut through the routed DEF between the bank edges (y = 43.1 to
70.8 um). The narrowest part of the channel lies between the set 1 banks and
the step memories. The figures below are from the routed design with the
sized grid.

======  ==========  ==========  ==========  ==========
Cut x   M2 used     M4 used     M6 used     M6 straps
======  ==========  ==========  ==========  ==========
10 um   20.1%       30.4%       29.3%       58 tracks
70 um   24.4%       46.0%       58.2%       58 tracks
170 um  31.5%       39.4%       53.1%       58 tracks
230 um  15.8%       38.6%       47.8%       58 tracks
======  ==========  ==========  ==========  ==========

At the busiest cut (x = 70 um) the bus, the lanes' wires and the straps take
46% of the 578 M4 tracks and 58% of the 433 M6 tracks. Global routing ended
without overflow, 63 gcell edges were over the 25% derated capacity with
free tracks left, and detailed routing ended with no violation. Setup slack
after routing is +21.0 ps and hold +7.0 ps in ``func``.

4 Not checked
=============

These drops are estimates of the flow, not of sign-off. Sign-off takes the
typical corner, the testbench's workload activity, the kit's resistances,
and 3 mW and 1 mW for the SRAMs, and it has not been run on this layout.
The 151 mW rests on a guessed activity and on SRAM Liberty that is typical
only, so the margin to 2.4% may not hold.
