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
not pass at first was release 1.3's bench, whose ``test=overflow`` run
fails at 888 ps on the unchanged RTL. Its alignment was corrected for
release 2.0 by a bench patch of its own, grade_1125/tb.patch, and the
sign-off then passed (section 3).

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
Bench sweep, 577f1e1 and 966b07f   simulator         patched bench passes both set-against-clear tests at 20
                                                     periods, bad cases fail with their messages (section 3)
Own checks, b2886ea                own checks        ``make g2-checks`` with the patched bench: all pass, the
                                                     step read run of ``test=overflow`` included
Record run, b2886ea                sign-off          SIGNOFF PASS, 29 passed, figures unchanged (section 3.5)
Release run, 445ccca               sign-off          SIGNOFF PASS, 30 passed, record check passed
CI rehearsal, 445ccca              CI                ``.ci/run`` in a fresh clone with an empty HOME, with
                                                     release 2.0's lock, design and bench checks: passed in
                                                     12 minutes
Clean make signoff, 445ccca        sign-off          releases 1.0 to 2.0 SIGNOFF PASS, every own check passed,
                                                     exit 0 in 87 minutes; all five filled DEFs and release
                                                     1.3's bench byte-identical; lock checks not applicable
                                                     in a clone outside the project's folder; chip session
                                                     +90.7 ps (smp_first), drop at 1.25x 1.21% and 1.01%,
                                                     final netlist equivalent, as before
Bench sweep, 9c95114               simulator         probe insertion simplified: same table, 21 s on 8 cores
                                                     (runs/excerpts/bench_align_9c95114.txt)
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

3 The bench at 888 ps
=====================

3.1 Cause
---------

Release 1.3's bench failed ``test=overflow`` at ``+period_ns=0.888``, which
the sign-off adds to every run, on release 2.0's RTL, which is release
1.3's unchanged. Release 1.3's sign-off passes the same run at 0.941 ns,
and a simulation of the same RTL at both periods repeats both results.

.. code-block:: text

   [64733.119 ns] overflow: clear search: the clear acts at offset 65
   [65003.119 ns] overflow: clear trial, load error at offset 64, overflow beat at 65: STATUS 04
   ERROR 65003.119 ns: clear at the overflow beat: STATUS 04, expected overflow kept, load_error cleared

The trial sends a CLEAR frame on the ring, first searches the core edge at
which the CLEAR acts with a load error at each offset, then repeats the
trial with the load error one edge earlier and the overflow beat on the
CLEAR's edge, and expects overflow to stay set. Release 1.3's bench starts
the frame at a negedge of ``ring_clk`` chosen so that byte 2 is sampled on
a ring edge of residue 0 modulo 3 at 0.42 to 0.55 of the core period, 35 ns
later, and counts offsets from the core edge at that negedge. The CLEAR
does not cross at byte 2's edge, though: the write takes the next ring
edge, and ``u_config_cdc`` launches it into the core domain on the edge
after that, since its handshake launches on every third ring edge, 55 ns
after the aligning negedge. The CLEAR acts on the fourth core edge after
the launch. 20 ns is 464 ps modulo 888 ps, so the window put the launch at
858, 882, 906 or 930 ps after a core edge, that is, on both sides of the
next one. A print of the launch phase in a copy of release 1.3's bench
(outside the repository) gave the phases below for the overflow test at
0.888 ns.

===========================  ==================  =======================
Trials                       Launch phase        CLEAR's offset
===========================  ==================  =======================
Search, offsets 40 to 72     858 or 882 ps       65
Search, offsets 24 and 32    18 or 42 ps         (before the CLEAR)
Final trial                  42 ps               66
===========================  ==================  =======================

The search's launches fell 30 and 6 ps before a core edge and the final
trial's 42 ps after one, so the CLEAR acted one edge later in the final
trial, and overflow was set by the beat and cleared on the next edge, as
the RTL specifies. At 0.941 ns the launches fell 656 to 748 ps after a
core edge, at least 193 ps before the next, and the CLEAR kept its edge.
The figures 0.789, 0.813 and 0.629 ns that an earlier version of this
section gave as the clear's place in its core cycle were the fractions of
the clear's absolute times in ns, not phases, and are withdrawn; the clear
acts on a core edge by construction.

Worked from the bench's clocks (tests/cases/bench_align/old_alignment.py,
whose offsets at 0.888 and 0.941 ns match the simulations), release 1.3's
alignment gives two CLEAR offsets at 34 of the 151 whole-picosecond
periods from 0.85 to 1.0 ns, and never ends at 0.96 and 1.0 ns, where no
residue-0 edge falls in the window; ``test=fullscale`` aligns its trial the
same way and passed at 0.888 ns by chance. No fixed phase window serves
every period: at 1.0 ns every launch falls 882 ps after a core edge, so a
window that leaves that phase out never ends there.

3.2 Correction
--------------

The bench is corrected for release 2.0, and the RTL is not changed
(*Chives-DBF Specification*, section 16.4). grade_1125/tb.patch changes
how the set-against-clear trials of ``test=overflow`` and
``test=fullscale`` align the CLEAR, and nothing else:

- The reference edge is the last core edge before the launch, computed
  from the launch time (55 ns after the aligning negedge), the time of the
  last core edge and the period in whole picoseconds, as the flag change
  trials of ``test=fullscale`` already computed theirs.
- Only launches at least 50 ps from a core edge are used. At a tie the
  order of the launch and the core edge is the simulator's event order,
  which a netlist's clock buffers can change. An alignment that finds no
  such launch in 2,000 fails with its reason.
- The searches start at the launch's edge (offsets 0 to 64 in steps of 8,
  then every edge below the first kept), where release 1.3's started 24
  edges after the aligning edge.
- Before the final trial of each test, two load-error-only trials at the
  CLEAR's edge and the edge before it run on one launch phase, which the
  final trial then takes. A CLEAR that acts at another edge fails as
  ``misalignment``, and a flag cleared on its own set edge fails as ``set
  against clear fault``.

Every expectation of the trials is release 1.3's. The patch is applied to
a copy of release 1.3's patched bench in build/chives_dbf_1125/src/tb,
which grade_1125/design.json and ``make g2-checks`` read, and ``make
signoff-1125`` checks that release 1.3's bench is byte-identical after
release 2.0's build (``check-g2-bench-sums``, with its bad case
``test-g2-bench-sums``).

3.3 Sweep
---------

``make test-g2-bench-align`` at 966b07f ran both tests on release 2.0's
RTL with a probe copy of the patched bench at 20 periods, with its bad
cases, six runs side by side (``G2_ALIGN_CPUS="1 2 3 4 5 6"``), in 36 s.
The probe (tests/cases/bench_align/probe.py, outside the bench, since it
reaches into the design) checks at every alignment that
``u_config_cdc`` launched the CLEAR at the computed time and not one
launch earlier, and that the CLEAR acted on the fourth core edge after the
reference edge. Offset is the CLEAR's edge found by the search, phase the
launch phase of the final trial after its reference edge, and probe the
launches checked and missed.

=========  ======  ========  =====  ======  ======  ========  =====  ======
           test=overflow                    test=fullscale
---------  -------------------------------  -------------------------------
Period ns  Offset  Phase ps  Probe  Result  Offset  Phase ps  Probe  Result
=========  ======  ========  =====  ======  ======  ========  =====  ======
0.850      4       582       10/0   PASS    4       182       13/0   PASS
0.860      4       642       10/0   PASS    4       62        13/0   PASS
0.870      4       462       10/0   PASS    4       162       13/0   PASS
0.880      4       482       10/0   PASS    4       82        13/0   PASS
0.888      4       234       10/0   PASS    4       666       13/0   PASS
0.889      4       607       10/0   PASS    4       550       13/0   PASS
0.890      4       552       10/0   PASS    4       102       13/0   PASS
0.900      4       282       10/0   PASS    4       282       13/0   PASS
0.910      4       642       10/0   PASS    4       492       13/0   PASS
0.920      4       322       10/0   PASS    4       522       13/0   PASS
0.930      4       402       10/0   PASS    4       372       13/0   PASS
0.934      4       154       10/0   PASS    4       812       13/0   PASS
0.940      4       202       10/0   PASS    4       62        13/0   PASS
0.941      4       455       10/0   PASS    4       885       13/0   PASS
0.950      4       132       10/0   PASS    4       182       13/0   PASS
0.960      4       642       10/0   PASS    4       882       13/0   PASS
0.970      4       662       10/0   PASS    4       882       13/0   PASS
0.980      4       562       10/0   PASS    4       702       13/0   PASS
0.990      4       612       10/0   PASS    4       732       13/0   PASS
1.000      4       882       10/0   PASS    4       882       13/0   PASS
=========  ======  ========  =====  ======  ======  ========  =====  ======

The CLEAR acted at offset 4 at every period, and every one of the 460
launches checked was at its computed time.

3.4 Bad cases
-------------

The same target runs the cases below, each of which must fail with its
own message or, for release 1.3's bench at 0.941 ns, pass.

==================================  =======  ===============================================================
Case                                Period   Result
==================================  =======  ===============================================================
Release 1.3's bench                 0.888    fails: 'clear at the overflow beat: STATUS 04, expected
                                             overflow kept, load_error cleared'
Release 1.3's bench                 0.941    passes
Overflow flag's clear before its    0.888,   fails: 'set against clear fault: clear at the overflow beat:
set (sample staging)                0.941    STATUS 04, expected overflow kept, load_error cleared'
FULLSCALE flags' clear before       0.888,   fails: 'set against clear fault: clear against set, offset 4:
their set (output rounding)         0.941    STATUS 05 with FULLSCALE 00, load_error must follow the beam 0
                                             flag'
Reference at byte 2's ring edge     0.888    fails: 'misalignment: clear at the overflow beat: load error
(35 ns, the locked bench's)                  at offset 26 cleared at launch phase 706 ps'; the probe
                                             reports 'no CLEAR launched at 60233119 ps'
Guard band of zero, both tests      0.888    passes, the probe with no miss
==================================  =======  ===============================================================

The target's own verdict was seen to fail once: given a copy of the
patched bench whose final overflow trial expects STATUS 01 instead of 10,
run.sh marked all 20 overflow rows and the zero guard band case FAIL and
exited 1 (run by hand at 5472a46).

The two broken RTL copies are tests/cases/bench_align/\*_clear_first.patch,
applied to a copy of release 2.0's RTL in the target's folder. A guard
band of zero passes at 0.888 ns, since no launch of residue 0 meets a core
edge at 888 ps (their phases are 18 ps plus multiples of 24 ps), so the
reference at byte 2's edge is the case that shows the misalignment
message. The guard band keeps the launch off a core edge at periods where
some launch meets one, such as 0.889 ns, where the order at the tie would
rest on the simulator's event order; no run here showed such a tie
failing.

3.5 Before and after
--------------------

The sign-off run with ``--record`` at b2886ea, on the patched bench,
ended in SIGNOFF PASS with 29 checks passed
(runs/excerpts/signoff_1125_b2886ea.txt), and wrote the same 17 figures
to runs/signoff.csv as the run at 9b24fb7, since the layout is unchanged.
The function checks before (release run at 977db7e, release 1.3's bench)
and after are below.

==================================  =================================  =================================
Check                               977db7e, release 1.3's bench       b2886ea, patched bench
==================================  =================================  =================================
Bench runs, RTL                     11 of 12 (16 of 17 items);         12 of 12 (17 of 17 items);
                                    ``test=overflow`` fails            all twelve runs 4.2 s
Gate runs, synthesized and final    22 of 24 (each from three random   24 of 24
netlists                            starts and all ones)
Line and branch coverage            not measured (every run must       99.5% (739 of 743), 95.9%
                                    pass first)                        (283 of 295)
Mutants, all and control            not drawn                          29 of 30 (96.7%), 19 of 20 (95%)
Step read run of ``test=overflow``  BENCH FAIL, STEPS PASS             BENCH PASS, STEPS PASS
(``make g2-checks``)
==================================  =================================  =================================

Release 1.3's sign-off at 332bbe6 gave the same coverage and mutant
figures at 941 ps, with the same two survivors: mutant 0,
``write_index[10]`` stuck at 0 in the checkpoint banks' write enable
(rtl/coef_mem.sv line 257), and mutant 97, ``seq_last`` stuck at 0 in lane
1's step read term (rtl/rot_lane.sv line 116). Mutant 97 changes no port
(runs/bench_status_and_step_reads.rst, section 2); the step read count of
``make g2-checks`` catches it as its bad case ``lane1_reads_at_63``, but
the bench cannot count reads without reaching into the design. Mutant 0
was applied by hand to a copy of release 2.0's RTL and run with the
patched bench in the simulator named in tools/: ``test=workload``,
``test=sets`` and ``test=short`` each fail on wrong beam 0 data from the
first subcarrier (1,200, 2,915 and 347 errors), since the load's step
words then overwrite the first 32 checkpoint words of beam 0. In the
sign-off's mutant run the same bench passes ``test=workload`` with the
mutant on (its own command with ``+signoff_mutant=0``). The cause of the
difference was not found then, and no bench change was made for it; it is
listed in section 6. It was found with release 3.0's mutant 1, the same
change: the sign-off's mutant alters only bank 4's copy of the write
enable (beam 2, set 0), which no step word reaches, while the hand-applied
change alters all eight copies (runs/release_3_0.rst, section 8).

``make g2-checks`` at b2886ea passed every own check at 888 ps with the
patched bench copy: scan shift, reset-known on the RTL and the netlist,
the targets, all five step read runs with BENCH PASS and STEPS PASS, and
clock-pin slew, with every bad input failing.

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
25 checks passed and bench, gatesim, coverage and mutants open on release
1.3's bench (runs/excerpts/signoff_1125_9b24fb7.txt). The run at b2886ea
with the patched bench ended in SIGNOFF PASS on the same layout with the
same figures (runs/excerpts/signoff_1125_b2886ea.txt). These figures and
the project's own checks on the same layout are below, beside release
1.3's (sign-off at 332bbe6, ``make overflow-checks``).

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

- Release 2.0 is judged by its own bench patch, grade_1125/tb.patch, not
  by release 1.3's bench unchanged. The patch changes only the alignment
  of the set-against-clear trials; its sweep, probe and bad cases are in
  section 3. The probe reaches into the design and is not part of the
  bench, and the sweep runs in the simulator named in tools/, not in the
  sign-off's Verilator; the sign-off ran the patched bench at 888 ps only.
- Mutants 0 and 97 survive, as in release 1.3's sign-off (section 3.5).
  Mutant 0 fails the bench in the simulator when applied by hand to the
  RTL, but survives in the sign-off's mutant run, which changes only one of
  the eight copies of the write enable, one that no step word reaches
  (section 3.5).
  Neither has a better test, so both stand as a row of the project's own
  in signoff/pending (``g2-mutants:survivors:0,97``), which the sign-off
  does not judge.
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
