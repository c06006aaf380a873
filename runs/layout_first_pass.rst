=========================================
First layout pass from netlist to GDS
=========================================

The layout flow at commit 29414c0 was run from the first full-size netlist
(LANES = 4, 41,271 cells with 8,094 registers, 11,884 um2 of synthesis area)
through every stage to a merged GDS on the trial die of 242 x 121 um. Timing
is from ``constraints/flow.sdc`` with ``test_mode`` and ``scan_en`` free, setup
at SS and hold at FF. Placed and clock-tree figures use estimated wires, the
routed figures extracted ones.

1 Results
=========

The stages gave the figures below.

===============  ==========  =========  ==========  ==============  =====  ===========
Stage            Setup WNS   TNS        Hold WNS    GR overflow     DRC    Cells um2
===============  ==========  =========  ==========  ==============  =====  ===========
4_1_gplace       +33.2 ps    0          n/a         n/a             n/a    6,981
4_2_place        +39.7 ps    0          n/a         n/a             n/a    6,982
5_2_cts          +21.8 ps    0          +10.0 ps    n/a             n/a    7,375
6_1_groute       +10.3 ps    0          +10.6 ps    0               n/a    7,511
6_2_droute       +17.9 ps    0          +4.7 ps     0               0      7,511
===============  ==========  =========  ==========  ==============  =====  ===========

The cell area counts standard cells with taps, without fill and decap. The
routed design holds 52,922 such cells (3,586 taps, 3,516 SLVT) and 12
macros. Utilization over the 28,490 um2 core is 45.6% placed and 47.4%
routed, so the 52% outline will be smaller than the trial die.

The routed timing of each mode, from ``make route-timing``, is below.

======  ===========  ===========
Mode    Setup WNS    Hold WNS
======  ===========  ===========
func    +17.9 ps     +4.7 ps
mbist   +17.9 ps     +4.7 ps
shift   +705.2 ps    +4.7 ps
======  ===========  ===========

The clock trees came out as below. The SRAM clock pins sit on leaves of the
register tree, each within 25 um of its pin.

========  =====  ===========  ==========  ===================
Clock     Sinks  Latency      Skew        Largest sink slew
========  =====  ===========  ==========  ===================
core_clk  7,966  230-253 ps   23.2 ps     37.4 ps
ring_clk  61     63-64 ps     0.6 ps      15.8 ps
tap_tck   67     123-124 ps   0.8 ps      14.4 ps
========  =====  ===========  ==========  ===================

Scan stitching gave eight core chains of 995 and 996 flops and a ring chain
of 59. The 71 registers left off the chains are the tap_tck flops and the
asynchronously reset stages of the two reset synchronizers.

2 Decisions
===========

**Lane regions.** Placement regions for each lane's registers in its column
were tried first. The placer reserves a region's area for its members, so four
columns that cover the core left no rows for the rest and placement stopped
("Region top-level has no free row area"). The lanes are instead spread by a
uniform target density of 0.45. At 0.62 the lanes had crowded into the centre
and left the outer columns nearly empty.

**Bus regions.** For the same reason the regions of ``u_dlb_stage1`` and
``u_dlb_stage2`` had emptied the west and east thirds of the channel of other
logic. They are now strips 16 um wide at the channel's own edges, which hold
the 257 flops of each stage at about a quarter of their area.

**Pin-side keep-out.** A placement blockage on the pin side of each bank sat
over the endcaps that the row cutting had placed, and legalization failed on
1,320 fixed cells. The rows are now cut 4 um from a macro in x and 2 um in y,
which gives the pin side its margin without a blockage.

**Step memory gap.** With each step memory abutting its bank, detailed routing
left two M4 spacing markers at the top pins of the lane 2 and lane 3 step
memories, against the bank's M4 obstruction. A 1 um gap between them cleared
both, and routing ends with no violation.

**M9 straps.** The M9 strap offsets count from the core edge to the strap
centre. The first grid had the VDD and VSS pair 1.2 um west of each bump
column. The pairs are now centred, at x = 23 and 27 um for the first column.

3 Not checked
=============

The routed timing is the flow's own estimate. Sign-off has not been run on
this layout. Static drop has not been analysed. The GDS holds the two SRAMs
as abstracts, since the kit has no layout for them. The netlist is the one of
the first synthesis, before the RTL changes for 941 ps that followed.
