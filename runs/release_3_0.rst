============================================
Release 3.0: the three-lane part, first pass
============================================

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

This record covers the first step: sources and bench, outline, floorplan
and the first full pass to GDS with its sign-off runs. The die area is not
yet a goal of the part's limits, and closure, the release run and the
hand-off follow. The part is not signed off.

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

8 Open and unchecked
====================

- The part is not signed off. The die area is not yet a goal of its limits,
  and closure, the release run and the hand-off follow.
- Four mutants survive (runs/excerpts/signoff_3lane_a8d456d.txt), and none
  changes a port in any run, so no better test could be added to the
  part's bench patch. Each was applied by hand to a copy of the RTL and run
  in the simulator in every bench run, four-state and from three random
  two-state starts, with every port change logged: the logs equal the
  design's. Mutant 1 changes only bank 4's copy of the write enable (beam
  2, set 0), and no step word reaches it, because ``write_index[9:8]`` is
  0 for every step word; a k-induction proof of that on ``coef_mem`` alone
  passed in a scratch run that is not committed. The same change applied
  to all eight copies fails workload, sets and short with 1,200, 2,915 and
  347 errors, which explains release 2.0's mutant 0. Mutant 2 inverts lane
  2's ``done``, whose flags the beam tree does not read, and whose early
  capture falls in slot 10, where lane 2 has no pair. Mutant 29 holds bank
  2's enable on, adding idle reads that nothing uses. Mutant 98 adds lane 1
  step reads before a reload, which the reload overwrites; the own step
  read check catches it. They are listed in signoff/pending.
- The first sign-off run overlapped a rebuild of the layout that it read,
  and its figures other than the crossings failure are not used.
- Detailed routing used 70 to 71% of M6 at the two inner cuts, inside the
  router's 75% but with little margin for closure changes in the channel.
- The lanes are not held to their regions; lanes 0 and 1 share the west
  and centre regions.
- Only the sign-off's default DRC draw ran; no seeded draws were made.
- The chip-level session reads neither the IDCODE nor MBIST_STATUS; the
  bench's TAP and BIST runs, the final equivalence and ``check-p3-part``
  cover them.
- The count band of ``check-p3-part`` rejects release 1.3's netlist by 1.7
  points only (42,849 cells, +21.7%); its lane and macro conditions reject
  it as well.
- The reset bench's MBIST_STATUS length was changed from 14 to 13 bits
  without a case that fails on the old length, because that run does not
  compare TDO.
