==========================================
Release 1.2: spare cells on release 1.1
==========================================

Release 1.2 adds 31 groups of spare cells to release 1.1's hold-repaired
routed database, by the stage of *Chives-DBF Specification*, section 14.
The stage (``make spares-route``, flow/chives_dbf/spares.tcl sourced by the
unchanged flow/chives_dbf/eco.tcl) placed 562 cells into free sites, tied
1,178 inputs and routed 66 tie nets incrementally in about a minute on eight
threads. The release's hold stage, run again over every endpoint, added no
buffer. Fill, GDS and views followed as for release 1.1.

1 What was placed where
=======================

The 21 grid groups stand on a 7 x 3 grid over the core, each packed into
the free sites nearest its point. The 10 control groups were placed by the
three passes of the specification's section 14.3 at the places below, from
eco/spares/inventory.tsv. A group spans at most 3.5 x 4.3 um.

=====  ==========  ================  ====================  =======================================
Group  Kind        Place (um)        Placed for            Units whose registers it serves
=====  ==========  ================  ====================  =======================================
g21    TAP         153.85, 9.50      TAP, reset flops      ring node, TAP
g22    TAP         164.91, 51.59     TAP, reset flops      TAP, BIST
g23    TAP         153.81, 9.57      TAP, reset flops      ring node, TAP
g24    TAP         164.61, 52.15     TAP, reset flops      TAP, BIST
g25    control     145.40, 7.69      ring node, middle     ring node
g26    control     167.44, 56.96     BIST, middle          BIST, sample staging
g27    control     135.37, 10.30     rounding, middle      ring node, rounding
g28    control     148.77, 81.06     sample staging        BIST, sample staging, set swap and load
g29    control     152.98, 83.12     set swap and load     sample staging, set swap and load
g30    control     181.29, 1.80      ring node, last pass  ring node
=====  ==========  ================  ====================  =======================================

The TAP pass placed its groups in pairs, since each TAP group holds one
reset flop and every TAP register needs two. g30 serves two of the ring
node's status holding flops, ``held[0]`` and ``held[6]``, which release
1.0's placement put near x = 180 um, where no other group reached.

``make spares-inventory`` read the final layout and passed. Its summary is
below.

::

   31 groups (21 grid, 10 control, 4 with a reset flop), 562 cells with the ties
   worst reach 25.2 um (limit 40) over 51708 placed standard cells, at input4575 to g17
     unit            flops  registers  flops  gates
     ring_node       any           95      4     27
     tap             reset         67      2     44
     bist            any           42      2     14
     round_control   any           17      4     28
     sample_control  any           37      6     38
     set_control     any           29      2     14
   tap reset flops within 20 um of its registers: spare_g21_dffasr0, spare_g22_dffasr0, spare_g23_dffasr0, spare_g24_dffasr0
   inventory: PASS

The flop and gate columns give the fewest spares within 20 um of any
register of the unit. The TAP, the BIST controller and the set swap and
load control each have a register with exactly two spare flops within
20 um. ``make test-spares-inventory`` ran 21 bad copies of the final layout,
and each failed for its own cause, among them a spare output connected,
the groups beside the ring node removed, the reset flops turned into scan
flops, a barred kind and an input untied.

2 Sign-off
==========

The goals were committed with the stage before its first layout run
(1dc535a): at most 572 cells added, for 31 planned groups of 562 cells and
up to 10 hold buffers, and at most 240 nets rerouted, for 66 tie nets, 20
nets of hold buffers and up to 150 released nets moved aside. The sign-off
of signoff/chives_dbf_spares.toml with ``--record`` at d8f16df ended in
SIGNOFF PASS with 29 checks
(excerpts/signoff_spares_d8f16df.txt). Its figures against the release run
of release 1.1 at 2f73d20 are below.

==================================  ================  ================
Figure                              Release 1.1       Release 1.2
==================================  ================  ================
Setup at SS, func                   +23.1 ps          +23.1 ps
Hold at FF, func and shift          +11.30 ps         +11.30 ps
Hold at SS, func                    +32.4 ps          +32.4 ps
Shift setup at SS                   +716.0 ps         +716.0 ps
Clock-pin slew at TT                27.6 ps           27.6 ps
Port skew, core_clk at SS           12.5 ps           12.5 ps
Workload power                      58.96 mW          58.96 mW
Static drop VDD / VSS               0.975% / 0.820%   0.975% / 0.820%
Wire capacitance                    66.15 pF          66.22 pF
Wire length                         413,765 um        414,106 um
Cell area with taps                 7,982 um2         8,051 um2
Cells added                         182               562
Nets rerouted                       357               139
==================================  ================  ================

The release run at 04b984d (``--release``, with the record check) repeated
the sign-off with 30 checks passed and the same figures
(excerpts/release_spares_04b984d.txt).

The frozen check found no change of ports, pins, pin order, outline,
placement, logic or clock tree once the 62 spare flops were excepted, and
no name of the exception unused. Of the 139 rerouted nets, 66 are the tie
nets and 73 are released nets that the router moved aside.

The worst FF hold path is release 1.1's, from the output buffer's
``entry_word[93]`` into ``fullscale[0]/SI``, and it gained 0.005 ps. No
figure of setup, hold or slew at SS or FF moved by more than 1 ps. At TT,
four port figures moved by 2 ps: removal and setup from ``core_rst_n`` and
``bm_ready`` gained 2.0 ps, and output setup and hold into ``bm_data`` and
``scan_out`` lost 2.1 and 2.0 ps. The sign-off times ports against a
reference clock pin that it picks from the tree, and it picked
``g_lane[2].u_rot_lane.half_im_low[8]`` in place of release 1.1's
``g_lane[2].u_rot_lane.g_entry[3].entry_word[27]``, whose TT latency differs
by about 2 ps. No cell or wire on those paths changed.

The spares add leakage only. Their Liberty leakage at TT, averaged over each
cell's states, sums to 0.35 uW (at most 0.83 uW in the worst states), below
the 0.01 mW to which the sign-off gives power, so both releases read
58.96 mW.

3 Hold stage
============

The hold stage of release 1.1 ran again, unchanged, over every endpoint
(``make spares-hold``). It found no endpoint under its 10 ps margin and
added no buffer (``routed_hold_buffers = 0``). The layout's own timing
report gave +11.6 ps of FF hold after the stage, against +11.7 ps for
release 1.1.

4 DRC
=====

Each DRC draw of the sign-off checks 58 of the die's 288 windows. The 562
spare and tie cells lie in 59 tiles of the 24 x 12 grid that
``scripts/drc_windows.py`` maps the windows to, and a cell counts as
checked only when its whole box lies inside a checked window. The default
draw of the record run checked 10 of those tiles. Further seeds were
screened as for release 1.0 (drc_windows.rst): 30 draws of seeds 2 to 60,
each stopped once its window files were written, and a seed was taken when
its windows added the most spare cells, and then the most tiles with
spares, still unchecked. The eight seeds taken then ran to the end
(``signoff run signoff/chives_dbf_spares.toml --only drc --seed N``, each
into its own folder). Every draw passed, with no marker in a rule that
stock blocks keep clean. The draws in the order counted are below.

=======  =======================  =================  ===================================
Seed     Tiles with spares left   Spare cells left   Markers in rules stock blocks break
=======  =======================  =================  ===================================
default  49                       382                182,699 in 15 rules
4        36                       208                182,381 in 16 rules
6        25                       102                182,538 in 17 rules
28       15                       40                 181,077 in 17 rules
9        10                       14                 181,367 in 17 rules
8        6                        0                  181,718 in 15 rules
30       3                        0                  182,806 in 14 rules
10       1                        0                  183,028 in 17 rules
57       0                        0                  181,507 in 16 rules
=======  =======================  =================  ===================================

The last lines of ``drc_windows.py --cells`` over the nine draws read as
follows, and it exited 0.

::

   die 235.6 x 117.8 um, 288 windows, 59 with standard cells, 562 cells
   tiles with cells never drawn: 0 []
   tiles without cells, never drawn: 85
   cells outside every drawn window: 0 of 562

The last three seeds were added for six tiles that hold only the edge of a
spare cell whose whole box had been checked in a neighbouring window. The
interiors of the banks hold no spare and stay unchecked, as in release 1.0
(drc_windows.rst). Released cells outside these draws' windows were not
checked again on this layout.

5 Views and chip session
========================

``make spares-views`` built the views of release 1.2 from its layout, and
the view check and its 12 bad copies passed. ``make spares-chip`` read them
into the chip-level session at each corner. Every port figure is within
0.3 ps of release 1.1's.

6 Own checks and equivalence
============================

``make spares-equivalence`` proved the final netlist equal to release 1.1's
patched RTL with ``scan_en`` at 0, and the sign-off's equiv and rtl checks
compared it with release 1.1's resynthesized netlist and the patched RTL.
``make spares-checks`` passed on the final layout: scan shift through the 9
chains of release 1.1, control outputs known after reset, targets and step
reads, each with its bad inputs. The targets check reads 52.4% utilization
against release 1.1's 52.1%, within its band of 51.5% to 52.5%. Its SLVT
swap case first failed to build, because the database refuses to change
the master of a dont_touch spare. The case now leaves dont_touch cells
alone (c0058fe).

7 Clean build
=============

``make signoff`` ran in a fresh clone of e62d51f, with a copy of the
specification's lock beside it, and exited 0 after 52 minutes
(excerpts/make_signoff_e62d51f.txt). It built release 1.0 from the RTL,
release 1.1 on its database and release 1.2 on release 1.1's, and each
sign-off ended in SIGNOFF PASS with its record check (29, 30 and 30
checks). The own checks, the equivalence runs, the spare inventory with
its 21 bad layouts and the views of all three releases passed. The three
filled DEFs are byte-identical to those of the runs above, and the three
GDS files differ from them only in their date stamps.

After the rules that every change repeats were written once for releases
1.1 and 1.2 (59e2e5b), ``make signoff`` ran again in a fresh clone of
f3b5b2a and exited 0 after 51 minutes (excerpts/make_signoff_f3b5b2a.txt).
All three sign-off runs passed as before, and so did the dont_touch check
with its three bad databases, now part of the run. The filled DEFs were
again byte-identical.

CI (``bash .ci/run`` in a fresh clone, with an empty HOME) passed in 6
minutes at a3f36e7 and again at 96d1517. For release 1.2 it only reads the sign-off configuration
(``signoff validate``), since the other checks that CI can run without a
layout are release 1.1's on the same sources.

8 Runs that failed
==================

The runs below failed or stopped, and each was run again after its cause
was mended.

- The first run of the stage, before any layout was written, stopped with
  ODB-0369 when it tied the first group: the database refuses to connect a
  pin of a dont_touch cell, and the stage set dont_touch as it created each
  cell. It now sets dont_touch once every input is tied.
- A first plan of the control groups gave 7 groups, none beside the BIST
  controller, the rounding control or the set swap and load control,
  though it met the reach rules. That plan was read from the stage's report
  in a scratch session and not routed. The middle-register pass was added
  before the layout run.
- A sign-off run with ``--only size,structure,frozen,goals,placement`` on
  the first layout passed frozen and reported 562 cells added and 139 nets
  rerouted. Its goals check failed only on the figures of checks that it
  had left out, as a partial run must.
- ``make spares-equivalence`` and ``make spares-checks``, started together,
  raced on the stamp of release 1.0's synthesis (mv of a stamp that the
  other make had moved), and the equivalence run stopped before it began.
  It passed when run alone.
- ``make spares-checks`` failed in its SLVT swap case (section 6), mended
  in c0058fe.
- The first ``make check-spares-db`` gave its single thread to the stage
  stamps of its prerequisites, so the layout stages of releases 1.0, 1.1
  and 1.2 ran again once with another thread count. Every stage after them
  found its input unchanged by content and did not run, and the filled
  layouts stayed byte-identical. The thread setting is now private to the
  check.

9 Not run or weak
=================

- The reach rules are straight lines from cell centres. They count spares
  whatever their use, so two registers of neighbouring units can count the
  same two flops, and a change that uses a spare for one unit takes it from
  the others.
- The inventory reads the DEF only, which holds no dont_touch. ``make
  check-spares-db`` reads the final database for it and found it on all
  562 spare and tie cells and the 66 tie nets, and ``make
  test-check-spares-db`` shows it failing on a spare, a tie net and a
  layout without spares. Both were added after the clean build of
  e62d51f, so that build did not run them. ``make signoff-spares`` then
  ran again in the same clone at 3af02bd and exited 0 after 16 minutes:
  SIGNOFF PASS with 30 checks, both new targets passing, and the own
  checks and views again. Its inventory targets were up to date and did
  not run again.
- Three units (the TAP, the BIST controller and the set swap and load
  control) have a register with exactly the two spare flops that the rule
  asks for.
- The spare flops are timed by nothing until a change clocks them. Their
  timing, and the hold of any path that a change builds from spares, is
  for that change's own sign-off.
- The specification's groups are 16 spares and 2 ties, as its table of
  kinds gives; a count of 17 spares a group and about 610 cells, which
  the first plan gave, does not follow from that table.
- As for release 1.1: SRAM timing, power and drop are estimates, LVS traces
  metal without devices, equivalence holds ``scan_en`` at 0, and scan
  capture and fault coverage are not simulated.
