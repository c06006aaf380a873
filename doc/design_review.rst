==========================================
Chives-DBF Receive Beam Combiner Slice
==========================================

-----------------------
Design Review
-----------------------

1 Scope
=======

The architecture plan was reviewed against the requirements before any design
work, by reviewers who had no part in it and who worked concrete cases through
it. Each finding below gives the failing case, its severity, the fix now in
*Chives-DBF Specification* (doc/spec.rst), and the test or run that covers it.
Findings O1 to O6 concern ordinary operation, L1 to L5 limits and mode
changes, and B1 to B5 budgets. A second review of the plan by reading gave S1
to S6.

Testbench runs are named by their plusargs in tb/chives_dbf_tb.sv (for
example ``test=workload``). Model checks are the scripts in model/.


2 Findings
==========

The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With ``smp_valid`` and ``bm_ready`` high at 4 lanes, a beat held in a
       second staging buffer waited 7 cycles for the lanes, and latency grew
       to 2 x SLOTS + 8 = 24 cycles and more against 18.
     - serious
     - No staging queue. ``smp_ready`` is high only in the cycle before the
       lanes can start the beat.
     - ``test=workload`` (``FIGURE latency_cycles`` and a latency assertion on
       every beat), ``test=stall,seed=1`` (latency after a long stall)
   * - O2
     - With Q1.13 weights and steps a 1 ns step rounds to (8191, 2), whose
       magnitude of 0.99988 alone loses 7.7e-3 over 63 rotations, and small
       weights lose more. (8191, -111) x (8191, 111) rounded to 8,192, which
       reads as -1.
     - serious
     - Weights at 18 bits (Q1.17), steps stored as ``d = s - 1`` with LSB
       2^-16, rotation ``w + w*d`` with saturation, operand saturated to
       Q1.13.
     - model/check_error.py (-54.8 dB worst, fails on the Q1.13 format),
       model/test_model.py, ``test=stall,seed=1`` with the ``wrap`` vectors
   * - O3
     - A symbol ending just after the reload at ``k`` = 64, then
       ``smp_first``, swapped sets while the reload still read the old banks,
       and load word 0 wrote the same single-port bank.
     - minor
     - ``ld_ready`` stays low after a swap until the old set's last
       checkpoint and step reads are done.
     - ``test=sets`` with the ``swap`` vectors (symbol of 65 subcarriers, load
       waiting)
   * - O4
     - Latency was counted to ``bm_valid`` rising (17) while the beams move
       one edge later (18 against 18).
     - minor
     - The rounding register drives the port while the output buffer is
       empty, which gives SLOTS + 9 = 17 edges to the move.
     - ``test=workload``, ``test=stall,seed=1``
   * - O5
     - The kit's 256x64 model ORs each write into the stored word and the
       64x28 has no model, so March C- flagged every bank and a second load
       gave the OR of two sets.
     - serious
     - Project-written overwrite models in tb/models/, used in RTL and
       netlist runs and named in the sign-off configuration.
     - ``test=bist`` (March passes), ``test=sets`` with the ``swap`` vectors
       (a set loaded twice into the same banks), the same runs in sign-off's
       netlist simulation
   * - O6
     - The step-write bound was given as 64 subcarriers, but across a symbol
       boundary it is 76, and symbols shorter than 64 at full rate give no
       free cycle at all.
     - minor
     - The specification states the 76-subcarrier bound and the short-symbol
       limit. The load then waits for a pause in the stream.
     - ``test=short`` with the ``short`` vectors (the load completes only
       after the pause)
   * - L1
     - BIST started with a beam beat held dropped ``bm_valid``, a reload in
       flight read March data, and a load cut at word 500 became valid after
       BIST with zeros in two beams.
     - serious
     - A BIST start drains the datapath, aborts a partial load with
       ``load_error``, and leaves no set valid and ``k`` cleared.
     - ``test=bist``
   * - L2
     - After two ring writes the request toggle was back at 0, so a core
       reset alone left the core on defaults while the ring read back the
       written values.
     - serious
     - Both ring handshakes run continuously, so a full transfer follows
       every reset of either side.
     - ``test=reset_core``, ``test=reset_ring`` (after one and after two
       writes, with a ring readback)
   * - L3
     - With ``tap_tck`` stopped a ``tap_trst_n`` pulse reset nothing,
       ``tap_tdo_en`` stayed high, and the two-flop release lost the first
       TMS bits.
     - serious
     - TAP state, instruction register and TDO flops are cleared directly by
       ``tap_trst_n``, with recovery and removal timed.
     - ``test=tap`` (TRST with TCK stopped), the four-state check that no
       control output is unknown after reset
   * - L4
     - A beat moved on the first edge after ``core_rst_n`` fell and was
       dropped, because the ready flops reset synchronously.
     - minor
     - ``smp_ready`` and ``ld_ready`` are gated by the asynchronously
       asserted reset.
     - ``test=reset_core``, ``test=reset_min,seed=1`` (no beat moves while a
       reset is asserted)
   * - L5
     - A start bit held at 1 was seen as a new start after a core reset
       alone, and BIST ran again.
     - minor
     - A start counts only as a rise of the synchronized bit after it was
       seen low since reset.
     - ``test=reset_core`` (core reset with the start bit held at 1)
   * - B1
     - The kit's Liberty charges about 3 mW at this clock for either SRAM
       size, and the required 3 mW and 1 mW came on top, giving about 64 mW
       of SRAM power instead of 28 mW.
     - serious
     - The power analysis reads a copy of the SRAM Liberty with its power set
       to zero and adds the required figures.
     - sign-off power and IR check on the routed design, whose instance table
       must show each macro at 3 mW or 1 mW
   * - B2
     - The bus was planned on M5 to M7, but M5 and M7 are vertical, so all
       257 wires would have had to share the channel's M6 with the straps.
     - serious
     - The bus runs on M4 and M6 in a channel of about 35 um, and the M6
       strap share of the channel is bounded in the specification.
     - global-route congestion map of the channel, recorded in runs/
   * - B3
     - Scan flops (about 800 um2) and taps (150 to 200 um2) were left out,
       so the first core gave 55.5% utilization instead of 52%.
     - minor
     - Standard-cell area of 8,750 um2 and a core of about 238 x 119 um.
     - utilization check on the placed design
   * - B4
     - The ready ports had no budgets, and a path from ``bm_ready`` to
       ``smp_ready`` would have had 114 ps for 115 um of wire.
     - minor
     - Budgets for all ready ports, and both ready outputs from registers.
     - sign-off port budget and slack checks, the early sign-off run in CI
   * - B5
     - At a 232 um die a 20 um bump pad at x = 225 um reached 235 um, off the
       die.
     - minor
     - The die is at least 235 um wide, so the east pads lie on it. The
       first text of this fix said 238 um, which was the area estimate
       rounded up, not a bound. At RTL freeze 52% utilization gives a die of
       235.6 x 117.8 um, which holds the pads.
     - bump placement check on the floorplan
   * - S1
     - With ``smp_ready`` high in the last slot and the lane copies loaded two
       edges after the move, beats moved 10 cycles apart at 4 lanes (106 M/s)
       and 13 at 3 lanes (82 M/s, below the 92 M/s a carrier needs). The
       rate and latency goals did not catch it.
     - serious
     - ``smp_ready`` is timed from the previous beat so that beats move
       exactly SLOTS edges apart, and slot 0 starts on the edge that loads
       the lane copies.
     - ``test=workload`` (asserts an interval of exactly SLOTS and prints
       ``FIGURE subcarrier_cycles``), tests/run_lanes.sh (every run at 3, 5 and
       6 lanes)
   * - S2
     - The checkpoint (8151, -818) with step (-3, 655) reaches (131071, -10)
       after ten rotations, and rounding to Q1.13 gave 8,192, read as -1. A
       check at the last subcarrier before a reload could miss it.
     - serious
     - The operand is saturated to 8,191 after rounding, in the RTL and the
       model, and the error is checked at every subcarrier, including unit
       weights crossing each axis.
     - model/check_error.py (fails with ``--no-saturation`` at +6.0 dB),
       model/test_model.py, ``test=stall,seed=1`` with the ``wrap`` vectors
   * - S3
     - After BIST or a core reset, a source still holding subcarrier 1,000
       resumed without ``smp_first``, and the block counted it as ``k`` = 0,
       so the rest of the symbol left with wrong weights and no flag.
     - serious
     - Once a set is active, beats without ``smp_first`` are taken and
       discarded until a beat with ``smp_first`` moves.
     - ``test=reset_core``, ``test=bist`` (a held mid-symbol beat after each)
   * - S4
     - A final step word moved at ``k`` = 3,270 could be written only in the
       next symbol, so it was undefined whether the new set served that
       symbol, and slices summed downstream could mix old and new weights.
     - serious
     - A step word is taken only when its write cycle is assured, and never
       on the same edge as a sample beat. A set is used by the first
       ``smp_first`` on a later edge than its ``ld_last``.
     - ``test=sets`` (a set completed late in a symbol is used from the next
       one), the rule in model/chives_model.py and model/test_model.py
   * - S5
     - A core reset alone cleared the bus stages, so the downlink precoder's
       words in the stages and during the reset were lost, and the bus has no
       ready to refuse them.
     - serious
     - The bus stages have no reset and flush themselves in two cycles.
     - ``test=reset_core`` (every bus word delivered two cycles later through
       the reset)
   * - S6
     - With the start bit still 1 after a run, a core reset cleared the start
       synchronizer, whose output was low for two cycles after release, and
       the held 1 then looked like a new rise.
     - serious
     - The start synchronizer has no reset, and the minimum core reset of 40
       ns fills it.
     - ``test=reset_core`` (core reset with the start bit held at 1)


3 Status of the checks
======================

The model checks have been run: model/check_error.py passes with -54.8 dB
and fails on both bad formats, and model/test_model.py passes
(runs/weight_error.rst). The testbench runs, the sign-off checks and the
layout checks named above are listed as the coverage of each finding, and
their results are recorded in runs/ as they are made. A finding whose check
has not run yet is open.
