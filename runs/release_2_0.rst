======================================================
Release 2.0: the 1.125 GHz grade in release 1.3's slot
======================================================

Release 2.0 is release 1.3's function, synthesized and laid out again with
``core_clk`` at 888 ps in func and mbist, in release 1.3's 235.6 x 117.8 um
outline with its ports, pin shapes, pin order and bumps. The sources are
rtl/ with release 1.1's and release 1.3's patches and no patch of its own,
synthesized at 888 ps with all three threshold flavours (``make
g2-synth``). The layout stages are release 1.0's, run in
build/chives_dbf_1125 with the grade's constraints
(constraints/\*_1125.sdc), its settings (grade_1125/settings.tcl) and
release 1.3's pin table (grade_1125/slot_pins.txt, written by
scripts/slot_pins.py from release 1.3's filled DEF). Release 1.2's spare
stage, the routed hold stage again and fill follow the routed hold stage.
The whole flow takes about two minutes on eight threads.

The first run met setup, hold and every port budget at sign-off, so no
physical fix was made and the first layout is the signed-off one. What did
not pass is the locked bench's ``test=overflow`` run, which fails at 888 ps
on release 1.3's unchanged RTL (section 3).

1 First placement
=================

The path classes of the first run after global placement, before any
change, are below (``make g2-classes-4_1_gplace``, flow/chives_dbf/
report_classes.tcl, 58f84c7). The clocks are ideal and the wires are
estimated from placement, before the placer's repair, the tree and the hold
stage. Setup is at SS and hold at FF, in ps.

=================  ======  ==================================================  ======
Class              Setup   Worst setup endpoint                                Hold
=================  ======  ==================================================  ======
MAC accumulate     -26.1   g_lane[0].u_mac_lane.acc_i[2][27]                   30.9
Rotation           9.1     g_lane[3].u_rot_lane.part_qi_high[23]               32.3
Beam tree          20.4    u_beam_tree.half_high[2][27]                        32.5
Ports in           36.1    u_coef_mem.ready_q, from bm_ready                   -6.5
Sample staging     37.0    u_smp_stage.ready_q, from bm_ready                  -6.4
SRAM reads         58.4    g_lane[1].u_rot_lane.weight_op[8]                   186.9
Ports out          66.1    bm_data[6]                                          42.8
Rounding           81.2    u_out_round.round_data[127]                         36.3
SRAM inputs        138.7   u_coef_mem.u_ckpt_b0_s0.u_mem/addr_in[6]            29.1
Bus stages         312.4   u_dlb_stage2.q[106]                                 -5.1
Clock-gate enable  450.3   u_coef_mem.g_held[2].u_held_gate.u_icg/ENA          38.9
BIST               669.8   u_mbist_ctrl.u_start_sync.meta                      48.4
=================  ======  ==================================================  ======

The port register paths of the specification's hazard list are below,
from the same report. ``bm_ready`` reaches ``u_coef_mem.ready_q``, the
load stream's ready register, ahead of the sample staging's.

=====================================  ======  ======
Path                                   Setup   Hold
=====================================  ======  ======
``bm_ready`` to its worst register     36.1    45.9
Sample inputs to ``ready_q``           52.5    70.3
Sample inputs to ``count_k``           115.8   83.6
Sample inputs to ``credit``            105.3   85.9
Sample inputs to ``since``             169.0   72.5
Sample inputs to sequence registers    137.3   67.4
=====================================  ======  ======

Synthesis at 888 ps gave 43,894 cells, 9,404 registers and 12,415 um2, 1.1%
more area than release 1.0's synthesis at 941 ps, and its estimate of the
layout missed the clock by 10 ps (MAC and rotation products). Release 1.0's
synthesis at 941 ps had missed it by 72 ps by the same estimate. At the
tighter clock the synthesis put more of the MAC and rotation adders into
SLVT, which the placed report above does not yet show.

2 Runs
======

The runs of release 2.0 are below, in order. The flow's timing of the
routed stages uses extracted wires and the built trees.

=================================  ================  =========================================================
Run                                Stage reached     Result
=================================  ================  =========================================================
First run, 58f84c7                 GDS               Flow 6_3_hold: setup +17.7 ps, hold +10.6 ps; shift setup -4,076.9 ps
Shift reset bound                  sign-off part     The core reset bound of 888 ps in shift is undone (below); shift setup +646.8 ps
Sign-off, timing only              sign-off part     lock, design, frozen, timing groups pass: setup +26.0 ps, hold FF +11.0 ps
Bench, gate runs, coverage,        sign-off part     ``test=overflow,next=errors`` fails on RTL and both netlists; coverage and
mutants                                              mutants stop on it (section 3)
First record run                   stopped           The disk filled while DRC windows of seed screens were kept, and the run
                                                     was stopped; it was run again
Record run, 9b24fb7                sign-off          SIGNOFF OPEN, 25 passed, the overflow run open (section 4)
16 DRC draws                       sign-off part     all pass, every window with cells checked (section 5)
Release run, 977db7e               sign-off          SIGNOFF FAIL on the open items, 26 passed, record check passed
Clean make signoff, 977db7e        sign-off          releases 1.0 to 1.3 SIGNOFF PASS, 2.0 SIGNOFF OPEN, all five
                                                     filled DEFs byte-identical, 84 minutes, exit 2 on the step read
                                                     run of ``test=overflow``
Mends after 977db7e, 46a812f       layout part       floorplan stops on a pin table in other units (test-g2-pins),
                                                     picture scripts share their DEF reading; floorplans of releases
                                                     1.0 and 2.0 and both pictures byte-identical
CI rehearsal, 0c590ef              CI                ``.ci/run`` in a fresh clone with an empty HOME, with
                                                     release 2.0's flow to global placement, early sign-off and
                                                     floorplan checks: passed in 8 minutes
=================================  ================  =========================================================

The first run's shift mode failed by 4,076.9 ps on ``core_rst_n`` to
``smp_ready``: with the core reset bounded to one functional period (888 ps)
in shift too, the reset's path ends at an output port whose shift budget is
4.5 ns, which no layout can meet. The core reset's bound in shift was put
back to the shift period, as in release 1.0, and the crossings stay at 888
ps in every mode. Only timing reports changed, since the flow reads
constraints/flow_1125.sdc.

No path class needed a fix after the first run. After the tree, the repair
and the hold stage, every class met setup and hold at sign-off with the
margins of section 4, so threshold swaps, port register places, regions,
density and skew were left as release 1.0 set them, and no useful skew was
used. The flow's routed figures were +17.7 ps setup against sign-off's
+26.0 ps, so the flow's timing was the more pessimistic of the two here.

The SLVT share, counted over the placed standard cells with taps and
without fill, was 13.1% after global placement (6,599 of 50,205), 13.1%
after the routed hold stage (7,374 of 56,260) and 13.0% on the filled
layout (7,374 of 56,860, ``make g2-checks``), against the limit of 35%.
The spare stage added 600 cells, all of them LVT and none SLVT.

3 The locked bench at 888 ps
============================

The locked bench fails ``test=overflow`` at ``+period_ns=0.888``, which the
sign-off adds to every run, on release 2.0's RTL. The RTL is release 1.3's,
and release 1.3's sign-off passes the same run at 0.941 ns; a simulation
of the patched RTL at both periods repeats both results.

.. code-block:: text

   [64733.119 ns] overflow: clear search: the clear acts at offset 65
   [65003.119 ns] overflow: clear trial, load error at offset 64, overflow beat at 65: STATUS 04
   ERROR 65003.119 ns: clear at the overflow beat: STATUS 04, expected overflow kept, load_error cleared

The trial sends a CLEAR frame on the ring and first searches the core edge
at which the clear acts, with a load error at each offset, then repeats the
trial with the load error one edge earlier and the overflow beat at the
clear's edge, expecting overflow to stay set. A probe of the RTL run
(``$display`` of ``clr_load_error`` and ``overflow_beat`` against the
bench's own edge count, outside the repository) gave the lines below at
0.888 ns.

.. code-block:: text

   64605.789 ns: clear at bench edge 72755, last load word edge 72754 (1 after it)
   64875.741 ns: overflow beat at bench edge 73059
   64876.629 ns: clear at bench edge 73060, last load word edge 73058 (2 after it)

In every search trial the clear arrived 0.789 or 0.813 ns into its core
cycle, and in the last trial 0.629 ns, one core edge later relative to the
load word: the bench aligns its ring frame to a core phase window of 0.42
to 0.55 of the period, and at 888 ps the ring-to-core crossing of that
window straddles a core edge. The overflow flag is set by the beat and
cleared one edge later, as the RTL specifies. At 0.941 ns the same probe
gives the beat and the clear on one edge (bench edge 74460). The bench is
locked and the RTL is release 1.3's, so the run, the two gate-level runs
of it, coverage and mutants stand open in signoff/pending. The step read
check's run of ``test=overflow`` fails the bench's own PASS line for the
same cause, while its count of step reads passes.

4 Signed-off layout
===================

4.1 Path classes
----------------

The worst path of each class on the filled layout, with the built trees
and extracted wires, is below (``make g2-classes-7_1_fill``, flow's own
timing). Sign-off's worst setup is +26.0 ps and its worst hold at FF
+11.0 ps.

=================  ======  ==================================================  ======
Class              Setup   Worst setup endpoint                                Hold
=================  ======  ==================================================  ======
Beam tree          17.5    u_beam_tree.half_low[7][26]                         22.0
MAC accumulate     19.8    g_lane[1].u_mac_lane.acc_q[1][23]                   19.8
Rotation           33.2    g_lane[0].u_rot_lane.part_qq_low[22]                19.6
Ports out          69.6    bm_data[67]                                         28.9
Ports in           69.9    u_coef_mem.ready_q, from smp_first                  13.0
Sample staging     71.4    u_smp_stage.ready_q, from smp_first                 13.8
Rounding           75.3    u_out_round.fill[1], from bm_ready                  21.9
SRAM reads         95.6    g_lane[3].u_rot_lane.weight_op[21]                  159.6
Bus stages         138.9   u_dlb_stage1.q[250], from dlb_in_data[250]          14.3
SRAM inputs        162.0   u_coef_mem.u_ckpt_b3_s0.u_mem/addr_in[5]            25.1
Clock-gate enable  206.9   u_coef_mem.g_held[0].u_held_gate.u_icg/ENA          100.8
BIST               694.2   u_mbist_ctrl.u_start_sync.meta                      43.8
=================  ======  ==================================================  ======

The port register paths on the same layout are below.

=====================================  ======  ======
Path                                   Setup   Hold
=====================================  ======  ======
``bm_ready`` to its worst register     75.3    27.1
Sample inputs to ``ready_q``           71.4    28.7
Sample inputs to ``count_k``           122.8   53.9
Sample inputs to ``credit``            101.0   65.6
Sample inputs to ``since``             150.4   40.6
Sample inputs to sequence registers    146.0   30.1
=====================================  ======  ======

4.2 Against release 1.3
-----------------------

The sign-off run with ``--record`` at 9b24fb7 ended in SIGNOFF OPEN, with
25 checks passed and bench, gatesim, coverage and mutants open on the run
of section 3 (runs/excerpts/signoff_1125_9b24fb7.txt). Its figures and the
project's own checks on the same layout are below, beside release 1.3's
(sign-off at 332bbe6, ``make overflow-checks``).

=====================================  ====================  ====================  ==================================
Figure                                 Release 1.3, 941 ps   Release 2.0, 888 ps   Source
=====================================  ====================  ====================  ==================================
Setup at SS, TNS                       +23.1 ps, 0           +26.0 ps, 0           sign-off slack
Hold at SS and FF                      +32.4 ps, +11.3 ps    +33.1 ps, +11.0 ps    sign-off slack
Shift setup                            +716.0 ps             +646.8 ps             sign-off slack
Clock-pin slew at TT                   27.6 ps               34.1 ps               sign-off clocks
Clock-pin slew, every mode, SS/TT/FF   not measured          35.6, 24.8, 19.5 ps   ``make g2-checks``
Clock skew, mean latency               22.2 ps, 228.9 ps     23.4 ps, 236.1 ps     sign-off clocks
Worst port at the chip's budget, SS    61.5 ps (smp_valid)   90.7 ps (smp_first)   chip-level session
Workload power                         58.96 mW              62.56 mW              sign-off power
Drop at 1x, VDD and VSS                0.975%, 0.820%        1.029%, 0.868%        sign-off ir
Drop at 1.25x, router, VDD and VSS     1.14%, 0.95% (1.0)    1.21%, 1.01%          ``make drop-125``, ``make g2-drop``
SLVT share                             12.4%                 13.0% (7,374 of       ``check-targets``
                                                             56,860)
Utilization                            52.4%                 52.8%                 ``check-targets``
Cells from synthesis, with taps        42,837, 55,771        43,882, 56,860        sign-off size, ``check-targets``
Cell area                              8,051 um2             8,165 um2             sign-off placement
Wire length                            414,178 um            412,686 um            sign-off routing
=====================================  ====================  ====================  ==================================

The drop at 1.25 times of release 1.3 was not analysed by the router; the
figures marked (1.0) are release 1.0's layout at e8e886a. The power rose by
6.1%, a little more than the clock's 6.0%, and the drop with it. The clock
tree's slew at TT rose by 6.5 ps, within the 60 ps limit.

5 DRC draws
===========

The sign-off's DRC deck checks 58 of the die's 288 windows in each draw.
Window selection was screened as in runs/drc_windows.rst: a draw was
started for each seed and stopped once its window files were written, and
a set of draws was chosen that together hold every cell of the filled DEF.
Column 23 at the east edge came up in 3 of the first 25 seeds screened, so
seeds 61, 81 and 101 were screened too, of which 81 and 101 reached the
two east tiles still missing. The screens kept each draw's window files,
about 400 MB, which filled the disk once and stopped the first record run.

Each draw is ``signoff run signoff/chives_dbf_1125.toml --only drc --seed N``
into its own folder (``make g2-drc-draws``), and the default draw is that of
the record run at 9b24fb7. Every draw passed, with no marker in a rule that
stock blocks keep clean. The draws, in the order that
``scripts/drc_windows.py`` counts them (``make g2-drc-windows``), are below.

=======  =======  =========  =============  ===================================
Seed     Windows  New tiles  Tiles checked  Markers in rules stock blocks break
=======  =======  =========  =============  ===================================
default  58       58         58             182,342 in 16 rules
54       58       46         104            183,476 in 15 rules
22       58       32         136            181,605 in 15 rules
11       58       23         159            183,007 in 14 rules
12       58       15         174            180,785 in 17 rules
13       58       12         186            182,487 in 15 rules
29       58       10         196            183,374 in 17 rules
16       58       6          202            183,515 in 14 rules
56       58       7          209            182,312 in 17 rules
15       58       3          212            181,272 in 16 rules
53       58       3          215            179,637 in 17 rules
25       58       2          217            184,667 in 15 rules
39       58       2          219            183,406 in 16 rules
26       58       4          223            182,689 in 14 rules
101      58       5          228            179,001 in 16 rules
81       58       1          229            183,024 in 16 rules
=======  =======  =========  =============  ===================================

The stock-rule markers are counted by the sign-off and not judged. The last
lines of the window count read as follows.

.. code-block:: text

   die 235.6 x 117.8 um, 288 windows, 217 with standard cells, 133513 cells
   tiles with cells never drawn: 0 []
   tiles without cells, never drawn: 59
   cells outside every drawn window: 0 of 133513

Every window that holds a standard cell was checked, and every cell lies
inside a checked window. The 59 windows never drawn are among the 71
without a standard cell, over the banks and step memories, whose interiors
hold only grid straps and the macros' own LEF shapes.

6 Not checked and weak
======================

- The locked bench's ``test=overflow`` run fails at 888 ps (section 3), so
  coverage and mutants were not measured at 888 ps. The overflow test ran
  to its end with the one error, but ``test=errors``, which follows it in
  the same sign-off run, did not run there at 888 ps. It passed at 888 ps
  on the RTL as a run of its own in the step read check, and coverage,
  mutants and both tests passed on the same RTL at 941 ps in release 1.3's
  sign-off.
- The reset-known run uses the locked reset bench, whose core clock is
  941 ps. The run is zero-delay, so the period does not enter it.
- The first placement's class report is the flow's own timing, with ideal
  clocks and before repair, not the sign-off's. The class reports of the
  final layout are the flow's own too; the sign-off's worst setup and hold
  are quoted beside them.
- The chip-level session times 26 port bits; the flat session found
  ``bm_data[13]`` 15.5 ps worse than ``bm_data[0]``.
- Paths through the SRAMs, their power and the drop rest on typical-only
  views and the specification's SRAM power figures, so they are estimates.
- The flow's global route left 131 gcell edges over their adjusted capacity
  with free tracks on all of them, and detailed routing ended with no
  marker, as in release 1.0.
