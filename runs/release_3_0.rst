=================================
Release 3.0: the three-lane part
=================================

Release 3.0 is release 1.3's function with ``LANES = 3``: one subcarrier
every 11 cycles (96.6 M/s at 941 ps), a latency of 20 cycles, 11 SRAM
macros and an outline of its own at 52% utilization. Its sources are
rtl/ with release 1.1's and release 1.3's RTL patches and the part's own
(part_3lane/rtl.patch: ``LANES = 3`` and IDCODE ``0x0DB30001``), and its
bench is release 1.3's with release 2.0's alignment patch and the part's
IDCODE (part_3lane/tb.patch). It builds in build/chives_dbf_3lane through
part_3lane/part.mk, with release 1.0's stages, constraints and grid, the
part's own floorplan script and check, and release 1.2's spare stage and
the routed hold stage of release 2.0's build. The whole flow takes about
three minutes on eight threads.

Sections 1 to 7 record the first step: sources and bench, outline,
floorplan and the first full pass to GDS with its sign-off runs. Section 8
records the release: the die area as a goal of the part's limits, the
seeded DRC draws, the proofs for the surviving mutants, the release run,
the hand-off and ``make signoff``. The first layout is the released one.

1 Sources and bench
===================

``signoff run signoff/chives_dbf_3lane.toml --only lock,design,bench`` at
a4cc572 passed 17 of 17 bench items in the twelve runs at 941 ps, with
``bench_subcarrier_cycles`` 11 and ``bench_latency_cycles`` 20. The bench
reads ``LANES``, ``SLOTS`` and ``NMEM`` from ``chives_pkg``. The own checks
held one four-lane value that the part needs changed, the 14-bit
MBIST_STATUS shift of the reset-known bench, which a copy of the part takes
from the package (part_3lane/checks.patch). Every value found and kept is
listed with its reason in part_3lane/LITERALS.rst.

Synthesis at 941 ps (``make p3-synth``) gave 34,040 cells, 11 of them
macros, and 8,050 registers, 3.3% under the lane study's 35,203. ``make
check-p3-part`` holds the build to three lanes, 8 banks and 3 step
memories and a cell count within 20% of 35,203, and its 12 bad inputs
fail, release 1.3's four-lane package and netlist among them. That netlist
has 42,849 cells, 21.7% over the study, so the count alone would reject it
by a small margin; the lane count and the macro count reject it as well.

2 Outline
=========

The outline holds the placed standard cells, with taps and spare groups
and without fill, plus 5,881.3 um2 of macros at 52% of the core, on a 2:1
die. The first pass used the estimate of 222 x 111 um, and each later die
came from 52% of the cell area of the pass before it. The passes are below,
with the area and utilization of the filled layout.

==================  ============  ============  ============  =====================
Die                 Core um2      Cells um2     Utilization   Pass
==================  ============  ============  ============  =====================
222 x 111 um        23,920        6,721.2       52.69%        first pass
223.4 x 111.7 um    24,192        6,754.1       52.23%        not committed
223.7 x 111.85 um   24,282        6,715.0       51.88%        1f9c359
223.6 x 111.8 um    24,270        6,673         51.7%         0d0b69d
223.6 x 111.8 um    24,270        6,744         52.0%         a7443ca
==================  ============  ============  ============  =====================

The bump file and the targets check give the die to a tenth of a micron,
so the die was set on the 0.1 um grid, 223.6 x 111.8 um (24,998 um2), with
the same 406 rows as 223.7 x 111.85 um. The cell area moves by about 1%
between passes with the same die, because the scan order and the repairs
change, so the band of the targets check (51.5 to 52.5%) holds the outline
and no single pass sets it.

The bus pins are the second bound. Release 1.0's floorplan keeps the west
and east pins in the channel clear of the step memories, on every second
M4 and M6 track. The capacity of that span at each die is below.

==================  ==========  ==========  ==========  ==========  ===================
Die                 Clear span  M4 places   M6 places   All         257 pins use
==================  ==========  ==========  ==========  ==========  ===================
222 x 111 um        13.81 um    144         108         252         more than 100%
222.5 x 111.26 um   14.08 um    147         110         257         100%
223.6 x 111.8 um    14.62 um    153         114         267         96%
230 x 115 um        17.59 um    184         137         321         80%
==================  ==========  ==========  ==========  ==========  ===================

At the planned die the pin placer would have stopped. The die that 52%
gives holds 257 pins only with nearly every second track taken, and a die
that kept release 1.3's density of about 70 to 80% would be 230 x 115 um,
about 49% utilization. The part's floorplan instead puts M6 bus pins over
the bank rows, whose obstructions end at M4, so the utilization bound sets
the die and no miss against 52% arises.

3 Track budget
==============

The channel clear of the step memories runs from y = 43.08 to 61.70 um. Its
18.62 um hold 517 M2, 387 M4 and 290 M6 tracks, against 511 M4 and 383 M6
in release 1.0's 52% outline. At that outline's busiest cut (x = 170 um,
``outline_52.rst``) 48.3% of M4 and 64.8% of M6 were used, 495 of 894
tracks, of them 49 M6 strap tracks. With the bus keeping its 257 tracks,
the straps scaling with the height and the other wiring with the channel,
the budget per layer was as below before the first placement.

========  ===================  ===================  ===================
Layer     Release 1.0, 170 um  Part, projected      Part, limit
========  ===================  ===================  ===================
M4        247 of 511 (48.3%)   about 220 of 387     75% (290)
M6        248 of 383 (64.8%)   about 215 of 290     75% (217)
M4, M6    495 of 894 (55%)     about 435 of 677     75%
========  ===================  ===================  ===================

M6 was the layer at risk, at about 74% if the bus kept its M6 share. Two
decisions were made before the first placement. The M6 straps keep release
1.0's 4.32 um pitch, which puts 36 strap tracks in the channel, because
release 1.3's drop (0.975% at 1x, 1.22% at 1.25x against 3%) leaves room
only if the bump count is kept, and the part has 8 bumps against 10. The
bus may run on M6 over the banks, where the rows hold no cells, and part of
its M6 pins stand over the bank rows. Both were then read at global
route at release 1.0's four cuts, scaled to the die (``make p3-channel``:
scripts/channel_usage.py on the route guides and on the filled layout's
wires). The figures of the layout at a7443ca are below, in percent with the
M6 strap and M2 rail tracks counted.

==========================  ========  ========  ========  ========
Cut at x                    9.5 um    66.5 um   161.4 um  218.4 um
==========================  ========  ========  ========  ========
Global route, M2            35.0      52.0      47.0      20.9
Global route, M4            57.1      58.4      56.8      36.2
Global route, M6            57.9      64.5      62.8      39.0
Routed, M2                  25.0      43.1      33.3      12.6
Routed, M4                  56.3      56.3      50.4      29.2
Routed, M6                  54.5      71.4      70.0      50.3
==========================  ========  ========  ========  ========

Global route stays under 65% on every layer (M2 at most 52%, counting its rails). Detailed routing puts more on
M6 than the guides give, 70 to 71% at the two inner cuts, inside the 75%
but with less margin than M4 has. Global routing left no gcell edge short
of tracks, with 272 tracks over the derated capacity on 211 gcell edges;
the tightest gcells lie at the inner edge of the west bus stage (x = 15
to 17 um, 110% of what detailed routing can fill), as at release 1.0, and
0.1% of the die is above 100%. Detailed routing ended with no violation.

The congestion map below (``make p3-congestion-map``, part_3lane/
congestion_map.py) shades each 0.57 um gcell by the nets of the route
guides on M2 to M7 against its tracks, with the gcells over the derated
capacity in magenta and the macros outlined in white. The channel is the
busiest band, and the gcells over capacity sit at the inner edges of the
two bus stages. Little routes over the banks: 182 nets cross the north bank
of column 1 on M6, most of them lane wiring between the west and centre
regions, so the bus stays in the channel.

.. image:: congestion_3lane.png

4 Floorplan
===========

The part's floorplan script (part_3lane/floorplan.tcl) finds the banks,
step memories and die by query, and its check (part_3lane/check_floorplan
.tcl) holds the layout to the rules below. Release 1.0's script and check
place lane ``l``'s step memory in column ``l`` and are unchanged.

- Banks stand upright, set 0 flush with the north core edge and set 1 with
  the south edge, in four beam columns. Columns 0 and 3 are flush with the
  west and east core edges, and columns 1 and 2 stand on the site grid so
  that the three lane regions between the columns are equal, 51.0 um each.
  Columns 0 and 1 are MY (north) and R180 (south), with their pins, on the
  LEF's x = 0 edge, facing east; columns 2 and 3 are R0 and MX, facing
  west. Column 0 faces the west region, columns 1 and 2 the centre region
  and column 3 the east region.
- Step memories follow ``lane_columns`` (part_3lane/settings.tcl): lane 0
  under column 0, lane 1 under column 1 and lane 2 under column 3, each
  turned as its bank. At three lanes every lane serves every beam over a
  subcarrier, so a lane is tied to no column, and each step memory stands
  under the north bank nearest its region with its pins facing it. Columns
  1 and 2 are equally near the centre region; column 1 keeps lanes 0 and 1
  where release 1.0 had them, so only lane 2 moves.
- The lanes are placed freely, as at four lanes. A full-height placement
  region for each lane was tried and stopped global placement, because the
  placer closes a region to all other cells and the regions left too few
  rows for the rest (358% of the rows outside them). After global placement
  the registers of lane 0 centre at about x = 78 um, lane 1 at 82 um and
  lane 2 at 175 um. Sample staging stands at the north centre, output
  rounding at the south centre and the beam tree in the channel near the
  centre, and the bus stages keep release 1.0's 16 um regions at the
  channel's ends. The check holds these four to the centre third and the
  bus stages to their regions, and reports the lane centres.
- Pins keep release 1.3's sides and its order along each edge, read from
  grade_1125/slot_pins.txt. West and east, 122 M4 and 135 M6 bus pins
  stand at 80% of every second track, the M6 pins reaching 3.6 um over each
  bank row. North and south, M5 pins stay off the bank stretches, and each
  run of pins that stood together in release 1.3 keeps its spacing, closed
  up where its stretch is short. Every pin lies inside the die and on its
  edge.
- Bumps: 8, at x = 25, 75, 125 and 175 um and y = 25 and 75 um, VDD where
  i + j is even (signoff/chives_dbf_3lane.bumps.toml, ``make p3-bumps``).
  The grid is release 1.0's (doc/power_grid_3lane.rst).

The check's bad floorplans (part_3lane/cases) all fail with their own
messages: a step memory moved to column 2, a turned bank, a bus pin on the
east edge, a pin 1 nm past the die, two north pins swapped, sample staging
moved out of the centre third, an outline other than 2:1 and a broken
chain.

5 First pass
============

5.1 Placement
-------------

The path classes after global placement (ideal clocks, wires estimated
from placement, before repair) and after detailed placement are below, at
SS for setup and FF for hold in ps, from the layout at a7443ca (``make
p3-classes-4_1_gplace`` and ``p3-classes-4_2_place``). Every class met
setup at the first placement. The hold misses of about 6 ps at the port
registers are repaired after the tree.

=================  ============  ============  ==================================================
Class              Global place  Detail place  Worst setup endpoint after global placement
=================  ============  ============  ==================================================
MAC accumulate     +17.0         +38.9         g_lane[1].u_mac_lane.prod_qi_high[16]
Rotation           +26.6         +44.4         g_lane[2].u_rot_lane.part_qq_high[23]
Beam tree          +28.6         +66.3         u_beam_tree.tree_sum[27]
Rounding           +34.1         +72.6         u_out_round.round_data[111]
Ports in           +35.6         +75.9         u_coef_mem.ready_q, from smp_valid
Sample staging     +62.6         +105.2        u_smp_stage.ready_q
SRAM inputs        +81.9         +184.8        u_coef_mem.u_ckpt_b3_s1.u_mem/ce_in
SRAM reads         +88.5         +95.4         g_lane[2].u_rot_lane.weight_op[27]
Ports out          +93.0         +123.2        bm_first
=================  ============  ============  ==================================================

The lane study had estimated the MAC accumulate at -23 ps at three lanes.
The first pass at 222 x 111 um gave +51.1 ps after detailed placement, and
every pass since met setup by 13 ps or more at global placement.

5.2 Routed layout
-----------------

The flow's routed timing of the layout at a7443ca, with extracted wires,
was +21.9 ps setup at SS and +12.7 ps hold at FF in func and mbist, and
+717.3 ps setup in shift. The worst classes of the filled layout are the
rotation (+21.7 ps), the MAC accumulate (+26.7 ps) and the beam tree
(+46.1 ps). The final layout has 46,189 standard cells with taps, 3,196 of
them SLVT (6.9%), and the picture runs/chives_dbf_3lane.png (``make
p3-layout-picture``) shows it, with SLVT cells in red, LVT in blue, RVT in
grey and the spare groups in green.

5.3 Sign-off runs
-----------------

Three whole sign-off runs were made with ``--record``. The first, at
1f9c359 on the 223.7 x 111.85 um die, ended in SIGNOFF FAIL with 27 passed
and crossings failed: scan chain 5 ended on ``u_mbist_ctrl.u_start_sync
.meta``, the first stage of the BIST start synchronizer. The stitcher
moves a chain's last flop when it is such a stage, but looked at the
direct driver of its data only, and the TAP's ``mbist_start`` flop has only
QN and reaches the synchronizer through an inverter. The test now follows
buffers and inverters back (flow/chives_dbf/scan.tcl, 68f214a); releases
1.0 to 2.0 rebuilt to the same five filled DEFs with it. That run also
overlapped a rebuild of the layout that it read, so its other figures are
not used. The excerpt is runs/excerpts/signoff_3lane_1f9c359.txt.

The second run, at dc37b69 on the 223.6 x 111.8 um die, ended in SIGNOFF
PASS with 28 checks passed (runs/excerpts/signoff_3lane_dc37b69.txt). The
chip-level session then found the east M6 bus pins ending 1 nm past the die
edge: their 69 nm length is odd in database units, so the centre rounded
outward. The pins are now 70 nm long, and the part's floorplan check holds
every pin inside the die and on its edge, with a bad case (a7443ca). The
third run, on that layout, is in section 5.4.

5.4 Sign-off of the layout at a7443ca
-------------------------------------

``signoff run signoff/chives_dbf_3lane.toml -j 8 --record`` at a8d456d, on
the layout built from a7443ca, ended in SIGNOFF PASS with 28 checks passed
(runs/excerpts/signoff_3lane_a8d456d.txt). Its 17 figures are in
runs/signoff.csv. The main figures of the three runs are below.

==============================  ==============  ==============  ==============
Figure                          1f9c359         dc37b69         a8d456d
==============================  ==============  ==============  ==============
Die                             223.7 x 111.85  223.6 x 111.8   223.6 x 111.8
Verdict                         FAIL            PASS            PASS
Setup slack, SS                 (not used)      +28.2 ps        +30.6 ps
Hold slack, FF                  (not used)      +10.4 ps        +12.4 ps
Workload power                  (not used)      52.47 mW        52.40 mW
Cell area (sign-off)            (not used)      6,587.3 um2     6,657.4 um2
Wire length                     (not used)      374,650 um      367,980 um
Bench, gate runs                17/17, 24/24    17/17, 24/24    17/17, 24/24
==============================  ==============  ==============  ==============

In the run at a8d456d the worst setup path is the rotation of lane 2
(``op_step[5]`` to ``part_ii_low[24]``, +30.6 ps at SS) and the worst hold
path is at FF (+12.4 ps). The clock-pin slew is 31.8 ps at TT, the skew
20.1 ps and the port-register skew of ``core_clk`` 11.9 ps against 47.1 ps.
The static drop at 1x is 1.106% on VDD and 1.051% on VSS against 2.4%.
Coverage reached 99.5% of lines and 96.6% of branches, and the mutant run
caught 27 of 30 (90%, bar 85%) and 19 of 20 control mutants (95%, bar
70%). The DRC deck ran on 56 of the die's 276 windows and found no marker
in a judged rule; no seeded draw was run. The subcarrier rate is 96.6 M/s
and the latency 9 cycles over the interval, both within the goals.

6 Own checks
============

The part's own checks ran on the layout of a7443ca after the run at
a8d456d, with the commands of ``make signoff-3lane`` after its sign-off run
(part_3lane/checks.mk). Each passed, and each bad input failed as it must.

======================================  ==================================================================
Check                                   Result
======================================  ==================================================================
Floorplan, placed and filled            PASS; 9 of 9 cases (clean and eight bad floorplans)
Part targets (``check-p3-part``)        PASS, LANES = 3, 8 + 3 macros, 34,040 cells; 13 of 13 cases
Scan shift                              SCAN PASS, 9 chains (8 x 989 or 990 flops, 66 on ``ring_clk``)
Reset known, RTL and netlist            RESET PASS twice, with the 13-bit MBIST_STATUS shift
Step reads at three lanes               PASS, 5 runs; lanes 0 and 1 read 13,024 times and lane 2 11,840
                                        times in ``test=workload``
Targets                                 PASS; 52.0% in 51.5 to 52.5%, SLVT 3,196 of 46,189 cells (6.9%),
                                        8 bumps and 72 feed points; 11 of 11 cases
Clock-pin slew, every mode              33.5, 23.3 and 18.3 ps at SS, TT and FF, none over 60 ps
Spares                                  inventory PASS, worst reach 24.3 um; 637 spare and tie cells with
                                        ``dont_touch``; 21 and 4 bad cases fail
Final equivalence                       EQUIVALENT, final netlist against the part's patched RTL
Views                                   ``check_views`` PASS; 14 of 14 cases
Chip-level session                      ``chip_pins`` PASS (257 bus pins on each side, none off its edge);
                                        worst port at the chip's budget +87.4 ps setup (``smp_valid``)
                                        and +58.3 ps hold (``ld_valid``) at SS
Drop at 1.25x own workload power        VDD 1.280%, VSS 1.291% (router), 43% of 3%; at the east bus
                                        stage 1.184% and 1.159%, 32 and 42 um from the bump column at
                                        x = 175 um; maps runs/drop_vdd_125_3lane.png and
                                        runs/drop_vss_125_3lane.png; 6 of 6 reader cases
======================================  ==================================================================

The drop is 0.13 points above release 2.0's at 1.25 times (1.21% and
1.01%) with 16% less power, because each of the 8 bumps feeds a larger
share of the die. The bump currents are in section 4 of
doc/power_grid_3lane.rst.

7 CI and make signoff
=====================

CI runs the part's lock, design and bench checks, its flow through global
placement with the floorplan checks and their bad floorplans, equivalence
and the early sign-off in a make of its own beside the other releases'
steps (``make ci-3lane``). ``.ci/run`` in a fresh clone with an empty HOME
passed in 559 s at 0e47b51 and 2634711, and in 557 s at 995d9bc.

``make signoff`` in a fresh clone of 652cc42 under the project's folder
built and signed off releases 1.0 to 1.3, 2.0 and 3.0 in 6,127 s (102
minutes) and exited with 0: all six runs ended in SIGNOFF PASS, the part's
with 29 checks passed (its record check compared the figures of
a8d456d), every lock check passed, and every own check and bad case of the
six passed (runs/excerpts/make_signoff_652cc42.txt). The filled DEFs of
releases 1.0 to 2.0 were byte-identical to those that were signed off
(2eb9e6ad, f4f6105f, 2be875f8, b9a2b804, 3a02ef66), release 3.0's to the
layout of a7443ca (c7ec40cc), and the clone's git status stayed clean.

8 Release
=========

8.1 Outline goal and sign-off
-----------------------------

The part's limits now hold the outline as a goal, ``die_area_um2`` at most
25,050 um2, for the 223.6 x 111.8 um die of section 2 (24,998 um2). The
layout was not changed: ``make p3-gds`` rebuilt the filled DEF of a7443ca
byte for byte (c7ec40cc). ``signoff run signoff/chives_dbf_3lane.toml -j 8
--record`` at 04c09e1 ended in SIGNOFF PASS with 28 checks passed, and its
goals check counted the die (runs/excerpts/signoff_3lane_04c09e1.txt).

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
           goal: die_area_um2 24998 (at most 25050)
   SIGNOFF PASS chives_dbf_3lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 17 figures equal those of the run at a8d456d, so runs/signoff.csv did
not change. The worst paths are in the table below, from its report.

==========================  ==========  ==================================================================
Check                       Slack       Path
==========================  ==========  ==================================================================
Setup, func, SS             +30.6 ps    ``g_lane[2].u_rot_lane.op_step[5]`` to ``part_ii_low[24]``
Output setup, func, SS      +92.8 ps    ``u_out_round.fill[0]`` to ``bm_data[106]``
Hold, func, SS              +34.4 ps    ``g_lane[0].u_mac_lane.prod_index[0]`` to lane 1's ``acc_i[1][7]`` (SI)
Hold, func, FF              +12.4 ps    ``g_lane[2].u_mac_lane.acc_q[0][17]`` to lane 2's ``entry_word[27]`` (SI)
Setup, shift, SS            +721.1 ps   ``u_mbist_ctrl.bist_fail[8]`` to ``u_tap_ctrl.fail_held[8]``
Removal, func, FF           +21.3 ps    ``tap_trst_n`` to ``u_tap_ctrl.ir_shift[2]``
==========================  ==========  ==================================================================

8.2 DRC draws
-------------

The DRC deck checks 56 of the die's 276 windows in each draw. The die is
split evenly into 23 x 12 windows of 9.72 x 9.32 um, so
``scripts/drc_windows.py`` now takes the grid from the die, where it had
release 1.0's 24 x 12 fixed (74d1ec8; release 2.0's count reads as
before, and a narrow-die case fails on the fixed grid). Windows were
screened as in runs/drc_windows.rst: a draw was started for each of seeds
1 to 261, stopped once its window files were written, and the tiles of its
windows kept. Seeds were then taken in turn by the tiles with cells that
they added, and each chosen draw was run to the end, ``signoff run
signoff/chives_dbf_3lane.toml -j 4 --only drc --seed N`` into its own
folder (``make p3-drc-draws``). Every draw passed, with no marker in a rule
that stock blocks keep clean. The draws, in the order that ``make
p3-drc-windows`` counts them, are below. The default draw is that of the
record run at 04c09e1.

=======  =======  =========  =============  ===================================
Seed     Windows  New tiles  Tiles checked  Markers in rules stock blocks break
=======  =======  =========  =============  ===================================
default  56       56         56             165,994 in 16 rules
29       56       43         99             169,429 in 16 rules
46       56       24         123            166,838 in 16 rules
21       56       24         147            166,433 in 16 rules
1        56       8          155            167,443 in 16 rules
39       56       10         165            166,348 in 16 rules
14       56       12         177            166,120 in 16 rules
31       56       9          186            168,948 in 16 rules
32       56       7          193            166,455 in 16 rules
60       56       6          199            166,547 in 16 rules
170      56       5          204            165,177 in 15 rules
97       56       4          208            164,907 in 16 rules
191      56       2          210            165,542 in 16 rules
2        56       1          211            166,840 in 16 rules
17       56       3          214            164,445 in 16 rules
44       56       2          216            166,886 in 16 rules
110      56       3          219            166,012 in 16 rules
153      56       2          221            167,152 in 15 rules
=======  =======  =========  =============  ===================================

The stock-rule markers are counted by the sign-off and not judged. The last
lines of the window count read as follows.

.. code-block:: text

   die 223.6 x 111.8 um, 276 windows, 206 with standard cells, 109539 cells
   tiles with cells never drawn: 1 [(17, 1)]
   tiles without cells, never drawn: 54
   cells outside every drawn window: 199 of 109539

Of the 206 windows that hold standard cells, 205 were checked. Window
(17, 1), at x = 165.3 to 175.0 um and y = 9.3 to 18.6 um in the channel
between the south banks of beams 2 and 3, came up in none of the 261
screened draws. It holds 293 decap and filler cells and, along its north
edge, six other cells: two lane 2 flops, an inverter and three spares of
group g05. As in release 1.0's screen, windows with few shapes came up
rarely, and the decap rows there have few. The six other cells lie wholly
inside windows drawn by their neighbours (``drc_windows.py --cells`` with
those six: 0 of 6 outside), so the 199 cells left unchecked are all decap
and filler cells of the kit's library. ``make p3-drc-windows`` exits with
1 on that window. The 70 windows without a standard cell all lie over the
banks and step memories, whose interiors hold only grid straps and the
macros' own LEF shapes, and 54 of them were never drawn.

8.3 Surviving mutants
---------------------

The same four mutants survive the part's sign-off in the runs at 04c09e1
and 00984db. Three are now proved unobservable on the unit that
holds them, by ``make p3-proof-mutants`` (formal/mutants_3lane.mk). Each
mutant is a sed edit of a renamed copy of the part's file, which must
change exactly the module line and the mutated line, and each job passes
only if every task ends in PASS. ``make test-p3-proof-mutants`` runs one
edit of the design for each job that must end in FAIL with a trace. The
runs at 1755127, on three cores with two threads a job, are below.

=========  ================================  ====================  ==========  ==============================================
Mutant     Job and task                      Engine                Result      Bad case and result
=========  ================================  ====================  ==========  ==============================================
1          write_index, kind and pdr         smtbmc z3, abc pdr    PASS, 0 s   load count reset to 1280: FAIL (1 s); step
                                             with aigsmt z3                    words set write_index[9]: FAIL (413 s)
2          lane_done, lane_core_kind and     smtbmc z3, depth 8    PASS,       beam tree takes the lane sums in every cycle:
           lane_done_kind                    and 6                 883, 504 s  FAIL (79 s)
29         bank_enable, bank_enable_kind     smtbmc z3, depth 4    PASS, 26 s  fetch stage passes bank 2's word unmasked:
                                                                               FAIL (1 s)
=========  ================================  ====================  ==========  ==============================================

The proof target took 912 s and the bad cases 499 s, each bad case with a
counterexample trace. After the power-up reset rule of the three jobs was
moved into one module (formal/mutants_3lane/power_up_reset.sv, 881896f), every
task passed again (``make p3-proof-mutants g2-proof-write_index``, 934 s)
and the four bad cases failed again with their traces (626 s, on three
other cores).

Mutant 1 removes ``~write_index[10]`` from bank 4's copy of the write
enable (beam 2, set 0). The job proves on ``coef_mem`` alone, with every
input and the clock free after a power-up reset, that ``load_count`` never
exceeds 1,055. A step word is therefore written only at indexes 1,024 to
1,055, ``write_index[9:8]`` is 0 whenever ``write_index[10]`` is set, and
bank 4's enable is the same with or without the term. Release 2.0's
mutant 0 is the same change on the same ``coef_mem`` with the four-lane
package, and ``make g2-proof-write_index`` proves it on release 2.0's
sources in the same way.

Mutant 2 resets lane 2's ``done`` to 1, so lane 2 takes its accumulators
into its sum register on the first edge after reset and raises its
``sum_valid`` once. The beam tree reads only lane 0's ``sum_valid`` and
``sum_first``, and takes the lane sums only on edges where lane 0's
``sum_valid`` is high. Lane 2's ``done`` is high on the same edges as lane
0's, so the early value is always rewritten before the tree reads it. The
first record's reason, an early capture in slot 10 where lane 2 has no
pair, was beside the point, because ``last_slot`` does not depend on lane
2 having a pair. The job is a miter of lane 2 and its mutant beside lane
0, the fetch registers of rotation lanes 0 and 2 and a beam tree behind
each lane 2, with the sequencer, weights, samples and lane 1's sum free.
Its first task proves lane 2's accumulators and pipeline equal in both
copies, and its second that both trees give the same valid, first and
sums in every cycle.

Mutant 29 holds bank 2's chip enable on, so the bank reads in every cycle
that it does not write. The job is a miter of ``coef_mem`` and its mutant
on a macro model that reads and writes one tracked address exactly, at
any value fixed from power-up, and returns any word elsewhere. It proves
``ckpt_word``, ``ckpt_held`` and ``bist_mismatch`` equal whenever their
source word came from the tracked address, and every other output equal
in every cycle. The extra reads change only bank 2's read word, which the
fetch stage masks unless it read that bank in the cycle before. With the
read word itself asserted equal, the job fails at step 1, so the mutant
does change it.

Two earlier forms of the jobs did not end and were stopped. Mutant 2 as
one task, with the copies equal only at power-up, was still in its base
case at step 10 after 28 minutes, so it was split into the two tasks
above. Mutant 29 on the bench's full macro model, with an equality
invariant for each of its 2,048 words, was still in its base case at step
1 after several minutes, and the tracked-address model replaced it. The
old scratch proof of mutant 1 on the installed Yices was not used.

The proofs rest on these assumptions, which are not proved:

- Mutant 2 is proved in the functional mode, with ``scan_en`` at 0. With
  scan enabled the tree's clock gate opens in every cycle.
- Mutant 29 is proved with ``test_mode`` at 0, since test mode disables
  every macro, and with no BIST select while the sequencer is active. The
  second comes from reading ``mbist_ctrl`` (the select waits for the data
  path to be idle) and ``smp_stage`` (no subcarrier starts while BIST is
  requested); without it the job fails, because a fetch during a BIST
  select takes a stale word in the design too.
- The unit's own RTL assertions (the read and write collision check of
  ``coef_mem`` and the step write grant of ``rot_lane``) are left out of
  the jobs, because the logic that holds them lies outside the unit.
- No cover task shows the proved states reachable; only the bad cases show
  that each property can fail.

Mutant 98 makes lane 1 read step words before a reload, which the reload
overwrites. It changes no port in any bench run, and the own step read
check catches it (``make p3-checks``). It stays listed in signoff/pending
as row p3-mutants, and release 2.0's mutant 97, the same change at four
lanes, as row g2-mutants.

8.4 Release run
---------------

``signoff run signoff/chives_dbf_3lane.toml -j 8 --release`` at 00984db,
after the DRC draws, ended in SIGNOFF PASS with 29 checks passed, the
record check among them with 19 of 19 items, and nothing open
(runs/excerpts/release_3lane_00984db.txt). Its figures equal those of the
record run, and the gate runs on the final netlist passed all twelve bench
runs from four starting states each, ``test=tap`` and ``test=bist`` among
them. Release 3.0 is signed off at 00984db.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1016 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chives_dbf_3lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8.5 Hand-off
------------

The part's own checks ran on the released layout in ``make signoff`` of a
fresh clone of 00984db, with the commands of ``make signoff-3lane`` after
its sign-off (section 8.6). Each passed and each bad input failed as it
must, with the figures of section 6 unchanged, and the generated grid
document, bump file, inventory and drop maps came out unchanged. The views
in build/chives_dbf_3lane/views/ are those of section 2 of *Chives-DBF
Integration Notes*: GDS, LEF, Liberty and SPEF at SS, TT and FF, each
timing model written in a session that holds its corner alone, the final
netlist with scan and BIST with and without supply pins, and the SDC of
the func, mbist and shift modes. The view check passed with its 14 bad
cases, and the worst clock-to-output delay falls from 930.9 ps at SS to
641.1 ps at TT and 482.1 ps at FF. The chip-level session read the views
at 941 ps, with the worst port at the chip's budget at +87.4 ps setup
(``smp_valid``) and +58.3 ps hold (``ld_valid``) at SS. MBIST and the TAP
passed on the final netlist in the release run's gate simulations
(``test=bist`` and ``test=tap``, section 8.4).

The grid's straps per layer, via stacks and the 8-bump assignment are in
sections 1 to 3 of doc/power_grid_3lane.rst, and the static drop of both
rails at 1.25 times the part's own workload power (65.50 mW) in its
section 4: 1.280% on VDD and 1.291% on VSS against 3%, with the east bus
stage at 1.184% and 1.159%.

8.6 make signoff and CI
-----------------------

``make signoff`` in a fresh clone of 00984db under the project's folder
built and signed off releases 1.0 to 1.3, 2.0 and 3.0 in 6,944 s (116
minutes) and exited with 0: all six runs ended in SIGNOFF PASS, the part's
with 29 checks passed, every lock check passed, and every own check and
bad case of the six passed (runs/excerpts/make_signoff_00984db.txt). The
filled DEFs of releases 1.0 to 2.0 were byte-identical to those that were
released (2eb9e6ad, f4f6105f, 2be875f8, b9a2b804, 3a02ef66), release 3.0's
to the layout of its release run (c7ec40cc), and the clone's git status
stayed clean. The run took 14 minutes longer than that of 652cc42; for
its first hour the proof runs of section 8.3 shared cores 0 to 2, where
synthesis and equivalence run.

``.ci/run`` in a fresh clone with an empty HOME passed in 577 s at
92649da, in 563 s at c5e1de0 and in 567 s at 75a1350, after the last
change of a script.
Both ran the small cases of the DRC window reader with the narrow die
among them (19 of 19 passed).

8.7 Before and after
--------------------

The layout did not change between the first pass and the release, and the
table below sets the release's figures beside the first pass's.

====================================  ==========================  ==========================
Figure                                First pass, a8d456d         Release, 00984db
====================================  ==========================  ==========================
Sign-off verdict                      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
                                      (``--record``)              (``--release``)
Goals                                 3 of 3, no die goal         4 of 4, die 24,998 um2
                                                                  (at most 25,050)
Setup at SS, hold at FF               +30.6 ps, +12.4 ps          +30.6 ps, +12.4 ps
Workload power                        52.40 mW                    52.40 mW
Windows with cells checked by DRC     55 of 206 (default draw)    205 of 206 (18 draws)
Survivors without a proof or test     1, 2, 29, 98                98 (caught by the own step
                                                                  read check)
Filled DEF (sha256, first 8)          c7ec40cc                    c7ec40cc
====================================  ==========================  ==========================

9 Open and unchecked
====================

- Window (17, 1) of the DRC grid, which holds cells, came up in none of
  the 261 screened draws, so 199 decap and filler cells there were never
  checked by the deck; every other cell was (section 8.2). ``make
  p3-drc-windows`` exits with 1 on it, and signoff/pending lists it as row
  p3-drc-windows.
- Mutant 98 survives without a better test; the own step read check
  catches it. Mutants 1, 2 and 29 are proved unobservable under the
  assumptions of section 8.3, which are not proved themselves: functional
  mode for mutant 2, and for mutant 29 no test mode and no BIST select
  while the sequencer is active. The jobs leave out the units' own RTL
  assertions and have no cover tasks.
- The first sign-off run overlapped a rebuild of the layout that it read,
  and its figures other than the crossings failure are not used.
- Detailed routing used 70 to 71% of M6 at the two inner cuts, inside the
  router's 75% but with little margin for later changes in the channel.
- The lanes are not held to their regions; lanes 0 and 1 share the west
  and centre regions.
- The chip-level session reads neither the IDCODE nor MBIST_STATUS. The
  bench's TAP and BIST runs check both on the RTL and on the final
  netlist, and the final equivalence and ``check-p3-part`` hold the
  netlist to the part's RTL and package.
- The count band of ``check-p3-part`` rejects release 1.3's netlist by 1.7
  points only (42,849 cells, +21.7%); its lane and macro conditions reject
  it as well.
- The reset bench's MBIST_STATUS length was changed from 14 to 13 bits
  without a case that fails on the old length, because that run does not
  compare TDO.
- Power, drop and the paths through the SRAMs rest on typical-only macro
  views and are estimates.
