=====================================
Synthesis at full size and lane count
=====================================

The RTL at commit 29414c0 was synthesized with ``make synth`` at the slow
corner (SS, LVT and RVT cells, ``constraints/flow.sdc``, 941 ps, 5% derate,
28 ps setup uncertainty) once for each lane count of the specification's
range. Only ``LANES`` in a copy of ``chives_pkg`` differed between the runs.
The copies are not part of the repository. Cell counts and areas are those of
the synthesis report, macros excluded. Slack is the synthesis tool's estimate
of the layout with ideal clocks, which is how the port budgets are counted.

1 Results
=========

The four runs gave the figures below.

=====  ==============  =========  ==================  ======  =================
LANES  Standard cells  Registers  Cell area um2       Macros  Estimated slack
=====  ==============  =========  ==================  ======  =================
3      35,203          8,032      5,336               11      -23 ps
4      44,619          9,386      6,667               12      -57 ps
5      53,054          10,914     7,884               13      -17 ps
6      60,312          12,362     8,957               14      -21 ps
=====  ==============  =========  ==================  ======  =================

Each lane adds about 8,500 synthesized cells and 1,200 registers. Global
placement of the four-lane netlist (same commit) added 3,586 tap cells and
swapped 9,315 flops for scan flops. The first layout pass (see
``layout_first_pass.rst``) grew an older four-lane netlist of 41,271 cells to
52,922 placed cells with taps, which is 11,651 more. With the same growth the
four-lane netlist of this run comes to about 56,000 placed cells, the
three-lane one to about 47,000 and the five-lane one to about 65,000. Four
lanes are nearest the planned 53,000 cells. These placed counts are
extrapolations, not layouts.

2 Long paths
============

At four lanes the estimate misses the clock by 57 ps with ideal clocks, and
shows 11 ps of slack with the estimated clock tree. The latest paths are
below. The synthesis log lines behind them are kept in
``tools/excerpts/synthesis_lanes.txt``.

=========================================  ========================================  ========
From                                       To                                        Slack
=========================================  ========================================  ========
``g_lane[3].u_mac_lane.mul_xq[1]``         ``g_lane[3].u_mac_lane.prod_qi_low[16]``  latest
``g_lane[0].u_mac_lane.prod_iq_low[0]``    ``g_lane[0].u_mac_lane.acc_q[0][27]``     +15.9 ps
``g_lane[3].u_mac_lane.prod_index[1]``     ``g_lane[3].u_mac_lane.acc_q[2][27]``     +19.7 ps
``g_lane[0].u_rot_lane.op_step_copy[15]``  ``g_lane[0].u_rot_lane.part_iq_low[24]``  +21.8 ps
``u_core_rst_sync.held``                   ``ld_ready``                              +35.4 ps
=========================================  ========================================  ========

The first path is the latest in a timing of the whole design, which the tool
gives without a slack of its own. The others carry the slack of its per-path
estimate.

An earlier snapshot of the RTL missed by 86 ps on the path from the shift
register of the ring's configuration handshake to ``u_out_round.round_data``.
That path is no longer among the latest after the rounding was restructured
(commit da087f7). The MAC product, the accumulator and the rotation's partial
products are now the limit, all within 60 ps.

Two other settings were synthesized from the same commit at four lanes. The
estimate ranks them as below, but a few tens of ps of the estimate do not rank
netlists, so the choice rests on layout.

========================  ==============  =================  ==========
Setting                   Standard cells  Estimated slack    SLVT cells
========================  ==============  =================  ==========
LVT and RVT (in use)      44,619          -57 ps             0
LVT, RVT and SLVT         43,882          -27 ps             13.7%
LVT and RVT, high effort  43,161          -91 ps             0
========================  ==============  =================  ==========

The first layout pass met timing with LVT and RVT from synthesis and SLVT
cells added by repair alone (3,516 of 52,922 cells). The choice between the
first two settings was then made by placement, in section 4.

3 Placement at four lanes
=========================

The layout stages through detailed placement with repair (``make
place-timing``) were run on a clean export of commit c13929b, where the
four-lane netlist has 44,602 standard cells and 9,388 registers. Timing is at
SS with ideal clocks, from ``constraints/flow.sdc`` for repair and from the
mode files for the figures below.

==========================  ==========
Figure                       Value
==========================  ==========
Placed cells with taps       50,697
Tap cells                   3,586
Flops                       9,388
Buffers                     961
SLVT cells                  2,824
Cell area um2                7,686
Setup WNS, func and mbist    +16.6 ps
Setup TNS, func and mbist   0
Hold WNS, before the tree    -6.4 ps
==========================  ==========

Every one of the worst core_clk paths runs from the product registers of a
MAC lane (``prod_*_high``, ``prod_*_low``) into its accumulators (``acc_i``,
``acc_q``). With the 18 ps that the clock tree cost in the first layout pass
this path ends near zero slack, so the MAC accumulate is the next RTL change
if the routed design misses. The placed count with the cells that the tree,
hold repair and routing add (7.6% of area in the first pass) comes to about
53,000 to 55,000, which keeps four lanes as the lane count nearest the plan.

4 Threshold flavours
====================

The same export of commit c13929b was placed a second time from a netlist
synthesized with SLVT cells as well. Both placements are compared below.

==========================  ===========  =================
Figure                      LVT and RVT  LVT, RVT and SLVT
==========================  ===========  =================
Synthesized cells           44,602       43,060
Placed cells with taps      50,697       49,540
Cell area um2               7,686        7,543
SLVT share of placed cells  5.6%         9.3%
Setup WNS, func and mbist   +16.6 ps     +24.2 ps
Hold WNS, before the tree   -6.4 ps      -6.3 ps
==========================  ===========  =================

The worst path stays in the MAC accumulate (``prod_index`` into ``acc_i``)
and gains 7.6 ps, with fewer cells and less area. The SLVT share stays far
below the specification's 35%, so synthesis now maps to all three flavours.
The leakage of the added SLVT cells is not judged here and is part of the
power analysis.

5 Not checked
=============

The cell counts at three, five and six lanes were not placed. Hold is not
judged before the clock tree is built.
