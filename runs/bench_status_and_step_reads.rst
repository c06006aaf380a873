======================================================
Bench cases for the status crossing and the step reads
======================================================

The mutant check of the sign-off at 0ef6744 and 8868b00 left two survivors
in the control draw: 92, the capture enable of the status crossing stuck at
1 (rtl/ring_cdc.sv line 75, ``u_ring_node.u_status_cdc.capture``), and 98,
``seq_last`` stuck at 0 in the step read term of lane 1 (rtl/rot_lane.sv
line 116). The RTL was not changed. The ring run gained a case that catches
the first, and the second still survives, for the reason given in section 2.
Each mutant was also applied by hand, one at a time, in a copy of the
repository.

1 Status change during a status transfer
========================================

With the capture enable stuck at 1, the ring takes the held flags on every
``ring_clk`` edge instead of on the edge after the synchronized request
changes. Every value it shows is still one that the core launched, but a
new value reaches STATUS two ``ring_clk`` edges early. No run read STATUS
that close to a flag change, and the interface gave only the upper bound of
6 ``ring_clk`` cycles.

The interface now gives the earliest read (section 4.3): a read whose byte 2
arrives on the first or second ``ring_clk`` edge after the ``core_clk`` edge
of a change returns the old flags. Section 6 states that a flag change during
a status transfer follows with the next transfer. The ring run (commit
22c3a80) makes six trials. In each, one load word with ``ld_last`` on word 0
sets ``load_error`` 3.7 to 4.1 ns before a ``ring_clk`` edge Q1, and four
STATUS reads run back to back with byte 2 arriving on Q2, Q5, Q8 and Q11.
The read on Q2 must return 00, the read on Q5 may return 00 or 01, and the
reads on Q8 and Q11 must return 01. The status transfer repeats every three
``ring_clk`` cycles, so the trials start on each residue of the bench's
``ring_cycle`` count modulo 3. On the RTL the replies are below.

::

  [5043.119 ns] ring: status change 0: load_error set 3.685 ns before Q1, replies '{'h0, 'h0, 'h1, 'h1}
  [5443.119 ns] ring: status change 1: load_error set 3.760 ns before Q1, replies '{'h0, 'h1, 'h1, 'h1}
  [5843.119 ns] ring: status change 2: load_error set 3.835 ns before Q1, replies '{'h0, 'h1, 'h1, 'h1}

With the mutant, trials 2 and 5, which meet the transfer in the phase in
which the change is launched straight after Q1, read 01 on Q2. The sign-off's
run of mutant 92 ended as below.

::

  ERROR 5843.119 ns: status change 2: STATUS 01 read on the second ring_clk edge after the change, expected 00
  ERROR 6983.119 ns: status change 5: STATUS 01 read on the second ring_clk edge after the change, expected 00
  BENCH FAIL

2 Step memory reads
===================

With ``seq_last`` stuck at 0 in lane 1, that lane also reads its step memory
on subcarriers with ``k mod 64 = 63`` and writes back a rotation that the
reload of the next subcarrier discards. No port changes. The RTL's assertion
that no step read meets a step write fires in the workload and sets runs when
the mutant is made by hand, but the mutant check reads the RTL without its
assertions.

The specification already said that lanes read no step on those
subcarriers. Section 5.2 now also gives the reads on every other subcarrier:
exactly one in each slot in which the lane works a pair, and none in its own
idle slots. A count at the macro ports needs the bench to reach inside the
design, and the sign-off's design check refuses that. A hierarchical
reference and a bind of a counter to ``fakeram7_64x28`` were each tried in a
copy, and each failed the check.

::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/chives_dbf_tb.sv:132 dut.g_lane
  fail bench/inside: 1 places where the bench reaches inside the design: tb/chives_dbf_tb.sv:2237 bind fakeram7_64x28

The committed bench therefore has no read count, and 98 still survives. In
the copy with the bound counter, the reads of each lane (chip enable high,
write enable low) were compared with one read per busy slot of every
subcarrier that moved with ``k mod 64`` other than 63. The reads of lane 1
are below.

==================  ==========  =========  ===========
Run                 Rule        RTL        Mutant
==================  ==========  =========  ===========
workload            9,472       9,472      9,568
stall, seed 1       2,288       2,288      2,320
sets                23,560      23,560     23,855
short               2,776       2,776      2,776
errors              34,160      34,160     34,688
reset_ring          6,320       6,320      6,400
ring                240         240        240
tap                 1,576       1,576      1,600
==================  ==========  =========  ===========

The other lanes gave the same counts on the RTL, and at 3 and 6 lanes the
counts of every lane met the rule in the workload, stall, sets and errors
runs. The short and ring runs have no subcarrier with ``k mod 64 = 63``. In
the bist, reset_core and reset_min runs the counter also took the March reads
(320 in each full run, five at each of the 64 addresses) and the reads of
subcarriers and runs that a core reset cut short, so the rule was not judged
there.

3 Manual mutants
================

Each mutant was applied in a copy of the repository under
/var/cache/chives/bench. The stuck capture was made with a parameter set on
``u_status_cdc`` only, so that the configuration crossing, which uses the
same module, stayed as it is. The bench was built as the sign-off builds it
in Verilator, and also run in the simulator named in tools/ (four-state,
kit cell models, no timing). The repository runs this bench in Verilator
only, so the second simulator was run by hand. The results are below.

=======================================  ========  ==================================
Design and bench                         Runs      Result, Verilator and simulator
=======================================  ========  ==================================
RTL, bench of 22c3a80                    11        all pass
Capture stuck at 1, bench before         11        all pass
Capture stuck at 1, bench of 22c3a80     11        ring fails, 10 pass
Step read term stuck, assertion kept     11        workload and sets fail on the
                                                   RTL's assertion, 9 pass
Step read term stuck, assertion removed  11        all pass
=======================================  ========  ==================================

``tests/run_lanes.sh`` passed all 11 runs at 3, 5 and 6 lanes with the new
bench.

4 Sign-off
==========

``signoff run signoff/chives_dbf.toml --only bench,coverage,mutants`` ran at
adffa1c and passed. The draw held the same two mutants. The figures before
(8868b00) and after are below.

==========================  ==============  ==============
Figure                      8868b00         adffa1c
==========================  ==============  ==============
Bench runs passed           11 of 11        11 of 11
Line coverage               99.5%           99.5%
Branch coverage             95.9%           95.9%
Mutants, all                30 of 30        30 of 30
Mutants, control            18 of 20        19 of 20
Survivors                   92, 98          98
==========================  ==============  ==============

::

  PASS  mutants      2 of 2 items passed, 135 s
          note: survivor 98 (control): rtl/rot_lane.sv:116: u_smp_stage.seq_last stuck at 0 in '~seq_last', in the logic of g_lane[1].u_rot_lane.step_read

The lock, design and gate simulation checks and the rest of the sign-off
were not part of this run. In the copy, the design and bench checks passed
together on the new bench, and ``--only gatesim`` passed 22 of 22 runs (each
from three random starts and from all ones) on the synthesized and final
netlists then in build/chives_dbf.

5 Open points
=============

The status case catches the stuck capture in one of the three phases of the
transfer, because it relies on the transfer repeating every three
``ring_clk`` cycles. The bound it checks holds at any phase, so the case
stays correct if that period changes, but could then miss the fault. The
step read rule of section 5.2 is not checked by any committed test, and
mutant 98 remains a survivor of the control draw.
