==============================================
Scan shift through the routed netlist, 4a290e4
==============================================

The nine scan chains of the routed netlist were flushed in a four-state
simulation with ``make scan-shift``. The netlist is ``7_1_fill.v`` of a
layout that ``make gds`` built from a clean export of commit 4a290e4 in a
scratch folder, with the flow of that commit unchanged. It is the first run
of the check on a layout of the current RTL.

1 Method
========

``test_mode`` and ``scan_en`` are held at 1, ``core_clk`` and ``ring_clk``
run in phase at the 10 ns shift period, and the TAP is held in reset. Each
``scan_in`` port receives its own pseudo-random bit stream, and each
``scan_out`` port is sampled at the falling edge. A chain of N flops returns
each bit N cycles later, inverted when N is odd, because the scan flop has
only an inverting output. The testbench finds the smallest delay at which
every later bit agrees and compares it with the flow's scan report. The run
lasts twice the longest chain plus 128 cycles, so that a full image of every
chain is loaded and read out again.

The kit's cell models exist for the RVT cells only. The simulated copy of
the netlist names the RVT twin of each LVT and SLVT cell, which has the same
logic. The models' timing is off, and the SRAMs use the models in tb/models.

2 Results
=========

Every chain returned the stream at the length that the scan report gives.
The lengths are below.

=====  ========  ===========  ========  ==============
Chain  Clock     Report       Measured  Bits read back
=====  ========  ===========  ========  ==============
0      core_clk  1,157        1,157     1,287
1      core_clk  1,157        1,157     1,287
2      core_clk  1,157        1,157     1,287
3      core_clk  1,158        1,158     1,286
4      core_clk  1,157        1,157     1,287
5      core_clk  1,157        1,157     1,287
6      core_clk  1,157        1,157     1,287
7      core_clk  1,158        1,158     1,286
8      ring_clk  60           60        2,384
=====  ========  ===========  ========  ==============

The log ends as below.

::

  scan_lengths: 1157 1157 1157 1158 1157 1157 1157 1158 60
  scan chain 8: 60 flops, 2384 bits read back
  SCAN PASS 9 chains

The chains hold 9,318 scan flops. The flow kept 71 registers off them: the
63 TAP registers with asynchronous reset and the TAP's two synchronizers
(4 flops) on ``tap_tck``, and both stages of the core and ring reset
synchronizers. The simulation takes about 2 s.

3 Bad inputs
============

Each bad input below made the check fail with the cause that it carries
(``make test-scan-shift``).

============  ==========================================  ============================================
Case          Input                                       Result
============  ==========================================  ============================================
cut_chain     SI of the 4,001st scan flop in file order   ``SCAN FAIL chain 6: scan_out follows``
              tied low in a netlist copy                  ``scan_in at no delay up to 2316 cycles``
long_report   chain 3 given as 1,159 flops in a copy of   ``SCAN FAIL chain 3: 1158 flops, the scan``
              the scan report                             ``report gives 1159``
extra_report  a tenth chain on ``tap_tck`` in a copy of   ``chain 9 unexpected or repeated``
              the scan report
============  ==========================================  ============================================

The flop that was cut is ``g_lane[2].u_rot_lane.g_entry[3].entry_word[33]``.

4 Not checked
=============

Only shifting is simulated. No capture cycle is run with ``scan_en`` low, so
the functional inputs of the scan flops and the fault coverage of the chains
are not judged here. Hold along the chains is left to the shift mode of the
timing sign-off, since the simulation has no delays. An inverter added into
a chain by a later repair would fail this check although the chain would
still shift. The layout is a scratch build, and ``make signoff`` repeats the
check on its own.
