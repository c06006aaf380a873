=====================
Outline at RTL freeze
=====================

The outline was to be a 2:1 die sized for 52% utilization, counted as
placed cells with taps plus macros over the core. The east column of bump
pads stands at x = 225 um and reaches 235 um, so the die must be at least
238 um wide, and the smallest 2:1 die that holds the pads is 238 x 119 um.
At 52% the layout would need a die of about 228 x 114 um, which puts the east
pads off the die. The bumps win, and the outline is frozen at 238 x 119 um.

The RTL at commit 2a1f97a was synthesized into a scratch build (42,574
cells) and laid out with the flow of this change, which also holds the clock
tree change of ``clock_sink_slew.rst`` and the grid change of
``supply_drop_macros.rst``. Eight layout threads were used.

1 Outline and utilization
=========================

The outline before and after is below. The earlier figures are those of the
first sign-off, on the layout of commit 945b961.

==============================  ====================  ====================
Figure                          242 x 121 um die      238 x 119 um die
==============================  ====================  ====================
Core                            239.81 x 118.80 um    235.82 x 116.64 um
Core area                       28,490 um2            27,506 um2
Cells with taps, routed         8,062 um2             8,060 um2
Utilization after placement     n/a                   48.8%
Utilization, routed             49.2%                 51.0%
Bumps on the die                10                    10
==============================  ====================  ====================

Utilization is 51.0%, a point under the 52% that the outline was to be
sized from, because the pad width sets the die. The floorplan check now
holds the filled layout to 50.0 to 52.0% and the globally placed netlist,
which has no clock tree, repair or hold buffers yet, to 47.8 to 49.8%. A
new bad case (``cells_removed``) takes a tenth of the core's area of logic
cells out and must fail on utilization. The ``chain_broken`` case now
follows the inverters that timing-driven placement put behind
``scan_in[3]``, which had stopped its recipe from applying.

``make bumps`` was rerun. The bumps stand where they stood, and every pad
lies on the die.

2 Routing and timing
====================

Global routing ended with no gcell edge short of tracks (145 edges over the
derated capacity, all with free tracks), and detailed routing with no
violation. The flow's routed timing, from extracted wires, is below next
to that of the port-buffer layout of ``layout_signoff_checks.rst`` on the
larger die.

======  ==========================  ==========================
Mode    242 x 121 um, setup / hold  238 x 119 um, setup / hold
======  ==========================  ==========================
func    +10.5 ps / +6.0 ps          +9.1 ps / +8.3 ps
mbist   +10.5 ps / +6.0 ps          +9.1 ps / +8.3 ps
shift   n/a                         +710.8 ps / +8.3 ps
======  ==========================  ==========================

The channel is 2.2 um lower than before. ``scripts/channel_usage.py`` on the
filled DEF (y = 43.08 to 68.72 um) gave the track use below.

======  ==========  ==========  ==========
Cut x   M2 used     M4 used     M6 used
======  ==========  ==========  ==========
10 um   20.1%       37.3%       38.2%
70 um   30.8%       41.0%       50.8%
170 um  25.1%       44.0%       62.8%
230 um  9.8%        24.2%       46.0%
======  ==========  ==========  ==========

3 Sign-off
==========

``signoff run`` with a scratch configuration pointing ``[files]`` at this
layout, for clocks, ir, power, slack, electrical, placement, routing and
drc, gave the lines below.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 30 s
   PASS  electrical   19 of 19 items passed, 389 s
   PASS  slack        72 of 72 items passed, 390 s
   PASS  power        5 of 5 items passed, 619 s
   PASS  routing      6 of 6 items passed, 716 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  drc          3 of 3 items passed, 992 s
           note: the deck ran on 58 of the die's 288 windows; --seed draws others
   PASS  clocks       33 of 33 items passed, 1498 s
   figures: die_area_um2=28322 core_area_um2=27506 cell_area_um2=7957 wire_length_um=4.1216e+05 power_mw=58.549 period_ns=0.941 setup_slack_ns=0.016296 hold_slack_ns=0.008092

Sign-off counts 51,384 placed cells and 7,957 um2 of cell area without taps,
and a utilization of 51.0%. Setup slack is +16.3 ps and hold slack +8.1 ps
over every mode and corner, against +25.2 ps and +8.4 ps on the larger die
(``signoff_first.rst``).

4 Not checked
=============

LVS, antenna, the bench, gate-level simulation and the own checks were not
run on this layout. DRC covered 58 of the 288 windows. The utilization is
below the 52% target and stays so while the pads set the die.
