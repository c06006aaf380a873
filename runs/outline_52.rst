==========================
Outline at 52% utilization
==========================

The outline is now the 2:1 die that 52% utilization gives for the frozen
netlist, 235.6 x 117.8 um, in place of the 238 x 119 um of
``outline_freeze.rst``. The RTL stays frozen at 47e1e9e, and the change is
in the flow's settings alone (commit 71c0a0e), with a routed hold stage
added after the first sign-off of the new outline (commit e8e886a).

1 What the earlier record got wrong
===================================

``outline_freeze.rst`` took a die of at least 238 um as the bound for the
east bump pads and gave about 228 x 114 um as the die for 52%. Both figures
were wrong. The east bump column stands at x = 225 um, so a 20 um pad ends
at 235.0 um, and any die of 235.0 um or more holds it. With that record's
own figures (8,060 um2 of routed cells with taps and 5,969 um2 of macros,
14,029 um2 in all), 52% needs a core of 26,980 um2. The flow's 1.08 um core
margin and the row and site grid make that a die of 235.6 x 117.8 um with a
core of 26,970 um2, which holds the pads with 0.6 um to spare. The earlier
record is left as it was run.

2 Floorplan
===========

Every floorplan rule is kept: banks flush with the north and south core
edges, pins by interface side, the bus stages at the channel's ends, and
bumps and feed points from the bump formula (``make bumps`` placed the same
10 bumps and 90 feed points). The floorplan check now holds the filled
layout to 51.0 to 53.0% and the globally placed netlist to 48.8 to 50.8%,
and ``make check-targets`` holds the final layout to 51.5 to 52.5%, with a
new bad case (``cells_removed``) that must fail there. The figures of both
outlines are below. The 238 x 119 um layout was rebuilt from commit 965792d
in a scratch folder for its congestion and channel figures, and gave the
flow's routed timing of the earlier record exactly.

==============================  ====================  ====================
Figure                          238 x 119 um die      235.6 x 117.8 um die
==============================  ====================  ====================
Die area                        28,322 um2            27,754 um2
Core                            235.82 x 116.64 um    233.39 x 115.56 um
Core area                       27,506 um2            26,970 um2
Utilization after placement     48.8%                 49.8%
Utilization, routed             51.0%                 52.0%
Bank rows apart (channel)       32.64 um              31.56 um
Standard cells with taps        54,918                55,027
==============================  ====================  ====================

3 Routing
=========

Global routing of both layouts ended with no gcell edge short of tracks.
The congestion report, which lists gcells over the derated capacity, shows
the same picture on both: every such gcell lies at the inner edge of one of
the two bus stages (x = 16 um on the west, x = 219 um on the east), where
the bus turns from the pins into the stage regions. None lies in the open
channel. The figures from ``6_1_congestion.rpt`` are below.

==========================================  ================  ================
Global route                                238 x 119 um      235.6 x 117.8 um
==========================================  ================  ================
Edges over derated capacity, final pass     145 (181 tracks)  140 (171 tracks)
Edges short of tracks                       0                 0
Congested gcells, west stage / east stage   42 / 34           45 / 33
Largest excess in one gcell, west / east    5 / 5             6 / 4
==========================================  ================  ================

``scripts/channel_usage.py`` on the filled DEF gave the track use below at
the cuts of the earlier record, over the channel clear of the step memories
(y = 43.08 to 68.72 um before, 43.08 to 67.64 um now). The channel lost
1.08 um of height, so it holds 511 M4 and 383 M6 tracks in place of 534 and
400. The M6 straps take 49 of them at every cut, against 54 before. The bus
fills more of the rest, most on M4 at the 70 and 170 um cuts.

======  ======================  ======================  ======================
Cut x   M2 used, before / now   M4 used, before / now   M6 used, before / now
======  ======================  ======================  ======================
10 um   20.1% / 22.7%           37.3% / 39.9%           38.2% / 41.0%
70 um   30.8% / 31.4%           41.0% / 45.8%           50.8% / 51.2%
170 um  25.1% / 25.4%           44.0% / 48.3%           62.8% / 64.8%
230 um  9.8% / 7.9%             24.2% / 23.7%           46.0% / 43.6%
======  ======================  ======================  ======================

The layout picture (``make picture``, runs/chives_dbf_layout.png) shows the
same arrangement as before. The lane columns are 0.6 um narrower each, and
the logic fills the middle of the channel a little more densely.

4 Hold after detailed routing
=============================

The first sign-off of the new outline, at 71c0a0e, passed with setup slack
of +23.1 ps and hold slack of +7.2 ps, against +16.3 and +8.1 ps on the
238 um layout. The worst hold path was the same in both layouts, the ring
chain's scan input into the chain's first flop.

::

   Startpoint: scan_in[8] (input port clocked by ring_clk)
   Endpoint: u_ring_node.in_data[4]$_SDFF_PP0_
     0.0072   slack (MET)

The next worst path had +13.1 ps. The port's budget counts from a port
register's clock pin on one ring_clk leaf, and the chain's first flop sits
on another, 6.4 ps later at FF, so a single input buffer leaves little hold.
Global routing had estimated the path at about 15 ps, the flow's hold
margin, and detailed routing took 8 ps of that off (6.8 ps in the flow's
routed report). On the 238 um layout the first flop of the chain was
``u_ring_node.idle_seen``, at +8.1 ps.

A hold stage now runs on the routed database (``6_3_hold``, through the
flow's change script ``eco.tcl`` with ``hold_repair.tcl``). It reads the
extracted wires and puts one ``BUFx2_ASAP7_75t_R`` ahead of each endpoint
under 10 ps of hold, then routes the changed nets again. Here that was one
buffer. A second ``repair_timing -hold`` pass was tried first and dropped:
with a 15 ps margin it inserted 1,033 buffers, and with a 10 ps margin 876,
for one endpoint under the margin, raising the cell area by 0.5%.

======  ==========================  ==========================  ==========================
Mode    238 x 119 um, setup / hold  235.6 um, no hold stage     235.6 um, hold stage
======  ==========================  ==========================  ==========================
func    +9.1 ps / +8.3 ps           +16.9 ps / +6.8 ps          +16.9 ps / +12.8 ps
mbist   +9.1 ps / +8.3 ps           +16.9 ps / +6.8 ps          +16.9 ps / +12.8 ps
shift   +710.8 ps / +8.3 ps         +714.5 ps / +6.8 ps         +714.5 ps / +12.8 ps
======  ==========================  ==========================  ==========================

The table gives the flow's routed timing, with extracted wires, at SS for
setup and FF for hold.

5 Sign-off
==========

``signoff run signoff/chives_dbf.toml -j 12 --record`` at e8e886a ended in
SIGNOFF PASS with 28 checks passed, the two new goals included (die area at
most 27,810 um2, one subcarrier every 8 cycles). Its lines are in
``excerpts/signoff_e8e886a.txt``, and the run at 71c0a0e is in
``excerpts/signoff_71c0a0e.txt``. The figures before and after are below.

===============================  ===================  ===================  ===================
Figure                           238 um, 0ef6744      235.6 um, 71c0a0e    235.6 um, e8e886a
===============================  ===================  ===================  ===================
Setup slack, SS                  +16.3 ps             +23.1 ps             +23.1 ps
TNS                              0                    0                    0
Hold slack, FF                   +8.1 ps              +7.2 ps              +13.1 ps
Clock-pin slew, TT               34.1 ps              27.0 ps              27.0 ps
Port-register skew, core_clk SS  10.6 ps              12.5 ps              12.5 ps
Static drop VDD / VSS            0.99% / 0.79%        0.975% / 0.820%      0.975% / 0.820%
Workload power                   58.55 mW             58.94 mW             58.94 mW
Cell area (sign-off)             7,957 um2            7,961 um2            7,961 um2
Wire length                      412,158 um           412,645 um           412,650 um
Router and DRC markers           0 / 0                0 / 0                0 / 0
===============================  ===================  ===================  ===================

The worst drop points are the north and south banks of column 0,
``u_ckpt_b0_s0`` on VDD and ``u_ckpt_b0_s1`` on VSS, at the west end, where
the corner bumps belong to the other net. The own checks on the layout of
e8e886a gave the figures below.

==============================  ====================================================
Check                           Result
==============================  ====================================================
make check-targets              outline 235.6 x 117.8 um, utilization 52.0%, SLVT
                                6,923 of 55,027 cells (12.6%), 10 bumps, 90 feed points
make check-layout               every floorplan rule, utilization 52.0%
make scan-shift                 9 chains: 8 of 1,157 or 1,158 flops, 1 of 60
make reset-known                RTL and netlist, no control output unknown
make test-own-checks            10 bad cases of the target check fail, and those of
                                scan shift and reset check
==============================  ====================================================

6 Not checked
=============

The DRC deck again ran on 58 of the 288 windows of one draw. The congestion
comparison rests on the router's text report, and no heat map picture was
made. The routed hold stage does not run ``check_antennas``, which the kit
does not need.
