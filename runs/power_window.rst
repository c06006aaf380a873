================================================
Power over the span in which every lane is busy
================================================

The specification's peak-power workload has full-scale random samples with
every lane busy, checkpoint reloads, a concurrent set load and the bus
toggling every cycle, and the static drop is judged at 1.25 times its
power. The bench's ``test=workload`` run holds its sample stream until set
A and half of set B's checkpoint words (1,568 load words) have moved, so
for its first 1,558 ns no sample has entered and the staging, rotation,
MAC, adder tree and rounding logic rest; only the set load and the bus
toggle. Until commit 448f253 the sign-off's ``power_mw``, the drop at that
power and the flow's own power report were averages over the whole run.
Every sign-off configuration now sets its ``[power]`` window to the span
from the rising ``core_clk`` edge at which the first sample beat moves to
the one at which the last beam beat moves, and the own checks that read
the workload's activity use the same span. The benches are unchanged.

1 The windows
=============

``scripts/workload_span.py measure`` builds each configuration's bench
and RTL in Verilator (``--binary --timing``, as the sign-off builds the
bench) under a top that watches the bench's ports, runs the workload at
the first clock's period and records the two edges by the bench's own
rule (valid and ready high at a rising edge). ``make power-windows``
measures every configuration and fails where its ``[power]`` ``from_ns``
or ``to_ns`` differs from the measured edge by more than 0.5 ps; make
signoff runs it for each release after its sign-off run, and CI for
releases 1.0 and 4.0. The spans, measured at 448f253:

=========  ===================  ==========  ==========  =========  ========
Release    Design file          First       Last beam   Run ends   Busy
                                sample, ns  beat, ns    ns         share
=========  ===================  ==========  ==========  =========  ========
1.0        design.json          1557.592    10599.661   10647.652  84.9%
1.1, 1.2   eco/fullscale/       1557.592    10599.661   10647.652  84.9%
1.3        eco/overflow/        1557.592    10599.661   10647.652  84.9%
2.0        grade_1125/          1474.317    10007.109   10052.397  84.9%
3.0        part_3lane/          1557.592    13987.261   14035.252  88.6%
4.0        lowpower/            1557.592    10599.661   10647.652  84.9%
=========  ===================  ==========  ==========  =========  ========

Each run moves 1,200 sample and 1,200 beam beats. The sign-off's power
check of every run below reports the window as the span that it counted
(``activity is counted from 1557.59 to 10599.7 ns of the run's 10647.7``
for the 941 ps builds).

``make test-power-windows`` shows a window that starts one cycle late, one
without an end, an end given as a figure's name, another workload, a span
of another design file, a run log without the bench's pass or with its
span line cut, and a bench without a workload run each failing, and the
configuration's own window passing.

The flow's power report of a stage (``make lp-power-STAGE``,
lowpower/power.mk) runs the workload on the stage netlist in the
simulator under the same top twice, with the activity written from the
window's start and from its end. The run's span line must give the
configuration's window (``workload_span.py check --log``), and
``scripts/saif_activity.py --minus --span-ns`` takes the difference, which
must span the window's length. On release 4.0's filled layout the report
gives 58.916 mW over the span, against 56.425 mW over the whole run
before.

2 Sign-off runs over the window
===============================

Each release's layout was rebuilt from this tree, byte-identical to the
signed-off one (filled DEFs 2eb9e6ad, f4f6105f, 2be875f8, b9a2b804,
3a02ef66, c7ec40cc and 051b7d16), and judged by a whole sign-off run with
``--record`` (``taskset -c 7-14 signoff run signoff/NAME.toml -j 8
--record``), one at a time. Only ``power_mw`` moved in runs/signoff.csv;
every other recorded figure is the same as before. Before, the figures
are those of the last runs over the whole workload run (runs/signoff.csv
before 448f253, and the README's figures of the drop).

=======  ========  ==============  =================  =================  ===========================
Release  Commit    Verdict         Power, whole run   Power, busy span   Drop at 1x, VDD and VSS
                                   mW                 mW                 (busy span)
=======  ========  ==============  =================  =================  ===========================
1.0      448f253   SIGNOFF PASS    58.935             61.308             1.000%, 0.840%
1.1      3e09f20   SIGNOFF PASS    58.956             61.329             1.000%, 0.840%
1.2      b67502d   SIGNOFF PASS    58.958             61.331             1.000%, 0.840%
1.3      b67502d   SIGNOFF PASS    58.959             61.333             1.000%, 0.840%
2.0      b67502d   SIGNOFF PASS    62.559             65.155             1.057%, 0.890%
3.0      b67502d   SIGNOFF PASS    52.397             53.655             1.122%, 1.067%
4.0      448f253   SIGNOFF FAIL    55.882             58.315             0.947%, 0.795%
=======  ========  ==============  =================  =================  ===========================

The SRAMs' figures (28.15 mW at 941 ps, 29.84 mW at 888 ps and 27.11 mW
for the part's 11, with the nets that they drive) do not depend on the
window. The rest of each build draws 7.6 to 8.7% more over the busy span
than over the whole run, and the part 5.0% more, since its span is 88.6%
of its run. Release
4.0's run failed on its power goal alone (section 4); the others have no
power goal. The excerpts are runs/excerpts/signoff_window_*.txt.

3 Drop at 1.25 times the power
==============================

The router's static drop analysis at 1.25 times every instance power of
each sign-off run over the busy span (``make drop-125``, ``g2-drop``,
``p3-drop``, ``lp-drop``). Release 1.0's analysis stands for releases 1.0
to 1.3, whose changes are small; it was run with its section 4 and maps
written to a scratch folder, since doc/power_grid.rst's section 4 is
release 2.0's. The maps and section 4 of the other three power grid
documents were written again. The analysis takes the window from the
power check's note in the sign-off report that it reads and fails on a
report without one (``make test-drop-window``, run for release 4.0 as
``test-lp-drop-window``).

=======  ===========  ==================  ==================  ===============
Release  Sign-off     Sign-off, scaled    Router, 1.25x       Limit
         run          to 1.25x            VDD and VSS
=======  ===========  ==================  ==================  ===============
1.0      448f253      1.250%, 1.050%      1.170%, 0.971%      3% per rail
2.0      b67502d      1.321%, 1.113%      1.250%, 1.033%      3% per rail
3.0      b67502d      1.403%, 1.334%      1.298%, 1.312%      3% per rail
4.0      448f253      1.184%, 0.993%      1.115%, 0.938%      3% per rail
=======  ===========  ==================  ==================  ===============

Over the whole run they were 1.14% and 0.95% (release 1.0's layout), 1.21%
and 1.01% (2.0), 1.280% and 1.291% (3.0) and 1.085% and 0.913% (4.0) by
the router. Release 3.0's east bus stage (``part_3lane/drop_east.py``)
reads 1.202% on VDD and 1.176% on VSS at 1.25 times, against 1.18% and
1.16% over the whole run.

4 Release 4.0 against its goal
==============================

Release 4.0's layout (filled DEF 051b7d16, the signed-off one) draws
58.315 mW over the span at its sign-off run with ``--record`` at 448f253,
against 55.882 mW over the whole run at 139eaad; its goal is at most 56.0
mW, so the run ends in SIGNOFF FAIL on ``goals`` alone, every other check
passing (runs/excerpts/signoff_window_lowpower_448f253.txt). The classes of
both runs' power folders (``make lp-breakdown``):

==========================  ==================  ==================  ========
Class                       Whole run, 139eaad  Busy span, 448f253  Change
==========================  ==================  ==================  ========
SRAMs                       28.096              28.113              +0.017
Clock network               8.043               8.230               +0.187
Register data               5.037               5.632               +0.595
Hold buffers                0.272               0.287               +0.015
Leakage                     0.064               0.063               -0.001
Port buffers                1.046               1.039               -0.007
Logic: staging              0.019               0.018               -0.001
Logic: rotation lanes       4.645               5.474               +0.829
Logic: MAC lanes            4.424               5.215               +0.791
Logic: beam tree            0.103               0.122               +0.019
Logic: rounding             0.064               0.075               +0.011
Logic: memory control       0.435               0.398               -0.037
Logic: bus stage 2          2.887               2.898               +0.011
Logic: ring                 0.002               0.002               +0.000
Logic: shared               0.670               0.673               +0.003
Logic: ports                0.074               0.076               +0.002
Total                       55.883              58.315              +2.432
==========================  ==================  ==================  ========

The rise is the lanes' logic (+1.62 mW) and their registers' data (+0.60
mW), which rest in the idle head, and the clock network (+0.19 mW), whose
accumulator gates open more often. At four lanes every slot of the schedule
carries a pair, so no lane idles inside the span, and the bus's second
stage (2.9 mW) is the switching of its 257 wires across the die, the same
in head and span. The cut that the goal asks is now 2.32 mW, 7.6% of the
30.2 mW that is not SRAM.

Two measures not tried before were judged at 5_2_cts with the flow's
report over the span, each on its own trial build (``make lp-trial-busy``
and ``make lp-trial-clusters``, lowpower/trials.mk) against release 4.0's
own 5_2_cts (``make lp-power-5_2_cts``):

=================================================  ===========  ========
Trial (release 4.0's RTL and flow, 5_2_cts)        Flow report  Change
=================================================  ===========  ========
Release 4.0 as built                               58.252 mW
T1: placement and repair price the busy span's     58.434 mW    +0.182
traffic
T2: T1 and tree clusters of 64 within 70 um        58.116 mW    -0.136
=================================================  ===========  ========

T1 follows from the placement's power test, which plays the first cycles
of its VCD: release 4.0's VCD starts with the idle head, so placement
priced mostly idle traffic. ``scripts/vcd_window.py`` cut the RTL
workload's VCD to the busy span (chives_dbf_tb.dut, 1,557,092 to
10,599,661 ps, from 500 ps before the first sample beat's edge, which
holds the falling edge 470 ps before it) and
the trial's flow took it as ``FLOW_POWER_VCD``; it did not help. T2
added the larger clusters, which had given -0.2 mW over the whole run
(runs/release_4_0.rst, section 4). Both moved the report by less than the
0.2 mW by which otherwise equal trial runs moved it, and the other measures of
runs/release_4_0.rst, section 4, were each 0.2 mW or less, or raised the
power. The trials ran first from hand-written settings and again from
lowpower/trials.mk, which gave the same figures to the microwatt.
Together they stay far short of 2.32 mW, so no layout was run through
routing for the goal, and ``chives_dbf_lowpower:goals:power_mw`` is
listed in signoff/pending with the figure and cause: release 4.0 is not
signed off.
With the row in place, a run without ``--record`` at c8bd3ee on the same
layout ended in SIGNOFF OPEN with 29 checks passed, the goals open and the
record check at 19 of 19 items
(runs/excerpts/signoff_window_lowpower_open_c8bd3ee.txt).

5 CI
====

``.ci/run`` in a fresh clone of c8bd3ee with an empty HOME passed in 822
s (561 s at 4831d25 before the window steps), again at 284b9bb in 736
s, and at 68d16ed, with the VCD cutter's timescale case, in 692 s. It
checked release 1.0's
window in ci-levels and release 4.0's with the window check's bad cases,
the activity reader's cases with the difference, and the VCD cutter's
cases in ci-lowpower.

6 Not run
=========

- ``make signoff`` was not run whole on this tree; the seven sign-off runs
  and the own checks that read power (``make drop-125`` on release 1.0's
  layout, ``g2-drop``, ``p3-drop`` with its east stage, ``lp-drop``,
  ``lp-breakdown`` and ``test-lp-breakdown``) were run one by one on the
  layouts rebuilt from this tree. The other own checks read no power and
  were not run again: their layouts are byte-identical.
- Releases 1.1 to 1.3 have no drop analysis of their own at 1.25 times;
  release 1.0's stands for them, as before.
- The placement of release 4.0's layout still prices the traffic of the
  workload run from its start (``FLOW_POWER_VCD``); the trial on the busy
  span's traffic did not lower the power, and the layout was not run
  again.
- No layout was run through routing to meet release 4.0's goal; the two
  trials stopped at 5_2_cts (section 4).
