======================================
Step memory reads at the macro pins
======================================

Section 5.2 of the specification says how often each lane reads its step
memory: exactly once in each slot in which it works a pair, never in its own
idle slots, and not at all on a subcarrier with ``k mod 64 = 63``. The
sign-off's bench cannot count these reads, because its design check refuses
a bench that reaches inside the design, so mutant 98 of the control draw
(``seq_last`` stuck at 0 in the step read term of lane 1) survives there.
``make step-reads`` is an own check outside the sign-off that counts the
reads at the pins of the four ``fakeram7_64x28`` macros. It passes on the
RTL (frozen at 47e1e9e) and fails on that mutant.

1 Method
========

The top tb/step_reads_tb.sv instantiates the top-level testbench unchanged
(bench of 22c3a80), which drives the block from the vectors in tests/cases/
and checks its ports. The top reads ``ce_in`` and ``we_in`` of each lane's
macro by hierarchical reference and counts a read where ``ce_in`` is high
and ``we_in`` low, sampled on each rising edge of ``core_clk``.

The expected reads come from the ports and the specification alone. A sample
beat that moves gives ``k`` = 0 with ``smp_first`` and ``k + 1`` otherwise,
wrapping at 4,096, and a beat discarded during resynchronisation (section
5.4) gives none. Slot ``t`` of lane ``l`` is busy when ``t * LANES + l < 32``
(section 4.2). A subcarrier expects one read in each busy slot unless
``k mod 64 = 63``, and none in other cycles. The reads of a subcarrier are
counted in the SLOTS cycles that start on the edge on which its beat moves,
slot ``t`` in the cycle after edge ``E + t``. The specification places the
MAC work of slot ``t`` two cycles later (section 4.4) and did not give the
cycle of the step read, so section 5.2 now states this window beside the
rule.

Each slot is judged on its own, each subcarrier by its count, and each lane
by its total. A read outside every window, a step write that reaches only
some of the lanes, an unknown pin, a core reset that meets a subcarrier in
its slots, or a run without a subcarrier at ``k mod 64 = 63`` fails the run.
A core reset while the lanes are idle starts a new count.

``make step-reads`` runs the bench's workload, sets, stall (seed 1) and
errors runs in the simulator on one pinned core with a 120 s time-out each.
A run passes only with exit 0, a ``BENCH PASS`` and a ``STEPS PASS`` line
and no ``STEPS FAIL`` line. A missing file stops the check before the
simulator starts. A missing RTL file, a syntax error in a copy of
rtl/out_round.sv and a time-out of 0.2 s were each seen to fail the target.

2 Results
=========

``make step-reads`` at a626931 passed all four runs. The four lanes gave the
same counts, which are below for each lane.

==============  ===========  ==============  ===========  ===========  ============
Run             Subcarriers  k mod 64 = 63   Reads        Slot table   Step writes
==============  ===========  ==============  ===========  ===========  ============
workload        1,200        16              9,472        9,472        64
sets            2,985        40              23,560       23,560       416
stall, seed 1   290          4               2,288        2,288        64
errors          4,336        66              34,160       34,160       128
==============  ===========  ==============  ===========  ===========  ============

No lane read in a subcarrier with ``k mod 64 = 63`` or outside a window,
and every step write cycle wrote all four macros. The log of the workload
run ends as below.

::

  workload: steps: 1200 subcarriers judged, 16 with k mod 64 = 63, 64 step write cycles
  workload: steps: lane 1: 9472 reads, 9472 from the slot table, 0 outside every slot, 0 with k mod 64 = 63
  workload: STEPS PASS

The workload and sets runs were also made by hand at 3, 5 and 6 lanes, with a
copy of the package as tests/run_lanes.sh makes it, and passed. At 3 lanes
lane 2 is idle in slot 10 and read 11,840 times in the workload against
13,024 for lanes 0 and 1. At 5 lanes lanes 2 to 4 read 7,104 times and at 6
lanes lanes 2 to 5 read 5,920 times, one read fewer in each subcarrier than
the lanes that are never idle.

3 Mutant
========

``make test-step-reads`` makes a copy of rtl/rot_lane.sv in which the step
read term of lane 1 only is ``seq_active & (~seq_last | (LANE == 1)) &
pair_busy``, the behaviour of mutant 98. The copy also drops the RTL's
assertion that no step read meets a step write, as the sign-off's mutant
check does, so that the count alone decides. The check must then fail with
the lane's total.

::

  lane1_reads_at_63: fails as it must: workload: STEPS FAIL lane 1: 9568 step reads, the slot table gives 9472

The check stops at the first failing run. The other runs were made by hand
on the same copy, and every one failed on lane 1 only, with the bench still
passing. The reads of lane 1 are below.

==============  ===========  ===========
Run             RTL          Mutant
==============  ===========  ===========
workload        9,472        9,568
sets            23,560       23,854
stall, seed 1   2,288        2,320
errors          34,160       34,688
==============  ===========  ===========

The extra reads fall on subcarriers with ``k mod 64 = 63``, all eight slots
where no step word is written, fewer where the load's writes take the
cycle. The sets figure differs by one from the 23,855 of the earlier count
in Verilator (bench_status_and_step_reads.rst). The random gaps of that run
come from the simulator's own generator, which is the likely cause.

A second mutant was tried by hand at 3 lanes: the step read term without
``pair_busy``, so that lane 2 also reads in its idle slot 10. The bench
passed and the check failed with 13,024 reads of lane 2 against 11,840.

4 Run times
===========

The make targets took these times on one core.

========================  =========
Target                    Time
========================  =========
make step-reads           3.1 s
make test-step-reads      1.3 s
========================  =========

``signoff run signoff/chives_dbf.toml --only design`` passed 14 of 14 items
with the new top in tb/.

5 Not covered
=============

- The bist, reset_core and reset_min runs are not part of the check. In the
  March test the macros are read through the BIST port, and a core reset in
  mid-traffic cuts subcarriers short, neither of which the rule describes.
  The bist and reset_core runs were seen to fail the count when tried.
- The short run has no subcarrier with ``k mod 64 = 63``, and the ring, tap
  and reset_ring runs were not taken, so they are not judged.
- The check counts reads but does not check their address
  (``set * 32 + p``) or data.
- The window is the check's own timing of the step read. A design that
  reads the same steps in another cycle of the subcarrier meets section 5.2
  as it was first written but fails this check.
- The check runs on the RTL only, and only in the simulator named in tools/.
  The netlist and the sign-off's Verilator were not run with this top.
- The check follows the bench's runs, so a change to those runs changes what
  it covers. Mutant 98 still survives in the sign-off's own mutant check.
