==========================================
Chives-DBF Receive Beam Combiner Slice
==========================================

-----------------------
Specification
-----------------------

1 Description
=============

Chives-DBF is one slice of the frequency-domain receive beam combiner of a
wideband phased-array radio unit. It takes the samples of eight antenna
elements of one carrier, one subcarrier at a time, and forms four partial
beams, which are summed with those of the other slices downstream. For each
subcarrier every element-beam weight is rotated by a fixed step phasor that is
set by the element's delay. Every 64 subcarriers the weight is reloaded from a
stored exact checkpoint, which keeps its error below -40 dB.

The slice is one flat level, ``chives_dbf``, in the ASAP7 kit. Releases 1.0
to 1.3 and release 3.0, the three-lane part of section 17, are timed at
1.0625 GHz and release 2.0 at 1.125 GHz (section 16), at the SS corner
(0.63 V, 100 C) with 5% on-chip variation. The slice contains about 53,000
standard cells and 12 SRAM macros at the planned lane count. A downlink
bus of 256 bits passes through the block in two register stages.

The main figures are below.

===========================================  ==========================  ==========================
Item                                         Value                       Source
===========================================  ==========================  ==========================
Core clock                                   1.0625 GHz (941 ps)         requirement
Core clock, release 2.0                      1.125 GHz (888 ps)          section 16
Lanes (``LANES``)                            4 (3 to 6 supported)        section 4.2
Subcarrier interval                          ``SLOTS`` = 8 cycles        section 4.4
Subcarrier rate                              132.8 M/s, 140.8 M/s (2.0)  section 4.4
Latency, sample beat to beam beat            ``SLOTS`` + 9 = 17 cycles   section 4.4
Worst weight error between reloads           -54.8 dB                    section 4.5
Element delays checked                       0.5 to 50 ns, either sign   section 4.6
Standard cells, estimate                     53,000                      section 10
SRAM macros                                  8 x 256x64, 4 x 64x28       section 7
===========================================  ==========================  ==========================

The ports and registers, with the outcome wherever requests meet, are
specified in *Chives-DBF Interface* (doc/interface.rst). The design review of
the plan is kept in *Chives-DBF Design Review* (doc/design_review.rst).


2 Names and parameters
======================

The names below are used by the sign-off limits and the constraints, and must
be kept.

=====================================  =============================================
Item                                   Name
=====================================  =============================================
Level, top module                      ``chives_dbf``
Clocks (port and SDC name)             ``core_clk``, ``ring_clk``, ``tap_tck``
Resets, active low                     ``core_rst_n``, ``ring_rst_n``, ``tap_trst_n``
Timing modes                           ``func``, ``shift``, ``mbist``
Sizing parameter                       ``LANES`` in package ``chives_pkg``, 3 to 6
Slots per subcarrier                   ``SLOTS = ceil(32 / LANES)``
Checkpoint banks                       ``u_ckpt_b<beam>_s<set>``
Bus stages                             ``u_dlb_stage1`` (west), ``u_dlb_stage2`` (east)
=====================================  =============================================


3 Data formats
==============

3.1 Streams
-----------

All three streams run on ``core_clk`` with valid/ready handshakes. A sample
beat carries one subcarrier of the eight elements. Element ``e`` occupies
``smp_data[20e+19:20e]``, with I in the low 10 bits and Q in the high 10 bits,
both in two's complement. ``smp_first`` marks subcarrier 0 of a symbol. A beam
beat carries the four beams of one subcarrier. Beam ``b`` occupies
``bm_data[32b+31:32b]``, with I in the low 16 bits and Q in the high 16 bits.
``bm_first`` marks the beams of a subcarrier 0.

3.2 Weights and steps
---------------------

The stored and internal number formats are below. I sits in the low half of a
packed word and Q in the high half.

=================  ==========  =================  ====================================
Quantity           Bits (I/Q)  Format             Use
=================  ==========  =================  ====================================
Sample ``x``       10          integer            input, full scale -512 to 511
Checkpoint ``c``   14          Q1.13              stored, bits 13:0 and 27:14
Step ``d = s-1``   14          LSB 2^-16          stored, bits 13:0 and 27:14
Lane weight ``w``  18          Q1.17              lane register file
MAC operand        14          Q1.13              multiplier input
Beam sum           28          integer            adder tree
Beam ``y``         16          integer            output
=================  ==========  =================  ====================================

A step is stored as its difference from one, so that the 14 bits carry only
the small part of a phasor near one. The stored step covers step angles up to
0.125 rad, which is an element delay of 660 ns at 30 kHz subcarrier spacing.

3.3 Set load order
------------------

A set load is 1,056 words of 64 bits in a fixed order. Words 0 to 1,023 are
checkpoints, beam-major: word ``n`` holds beam ``n / 256``, point
``(n / 4) mod 64`` and element pair ``q = n mod 4``, with element ``2q`` in
bits 27:0 and element ``2q+1`` in bits 59:32. Each checkpoint word is written
unchanged to address ``n mod 256`` of bank ``u_ckpt_b<beam>_s<set>``. Words
1,024 to 1,055 are the 32 steps in pair order, one per word in bits 27:0.
``ld_last`` marks word 1,055. Bits 63:60 and 31:28 of a checkpoint word and
bits 63:28 of a step word are ignored.


4 Datapath
==========

4.1 Units
---------

Samples flow from the north edge through staging, the rotation and MAC lanes,
the beam adder tree and the output rounding to the south edge. The units and
their modules are below.

===============================  ========================  ==================================================
Unit                             Module                    Function
===============================  ========================  ==================================================
Sample staging                   ``smp_stage``             Input register, subcarrier count ``k``, reload
                                                           flag, credit check, one sample copy per lane
Rotation lanes                   ``rot_lane`` x LANES      Weight register file of SLOTS entries, rotation
                                                           ``w + w*d``, step memory 64x28
MAC lanes                        ``mac_lane`` x LANES      Element select, operand rounding, complex
                                                           10x14 multiplier, four beam accumulators
Beam adder tree                  ``beam_tree``             Sum of the LANES partial sums of each beam,
                                                           two stages
Checkpoint and step memories     ``coef_mem``              Eight 256x64 banks, read streamers, load
                                                           sequencer, step-write arbitration, set swap
Output rounding                  ``out_round``             Shift, round half up, saturation, output
                                                           buffer of 4 entries
Pass-through bus                 ``dlb_stage`` x 2         Two register stages without reset
Register ring                    ``ring_node``             Ring node and register file on ``ring_clk``
Memory BIST                      ``mbist_ctrl``            March C- on all 12 memories at core clock
TAP                              ``tap_ctrl``              IEEE 1149.1 controller on ``tap_tck``
Wrappers                         ``sram_ckpt``,            Macros, ICG cell, synchronizer and reset
                                 ``sram_step``,            synchronizer
                                 ``clk_gate``,
                                 ``sync_2ff``,
                                 ``rst_sync``
===============================  ========================  ==================================================

4.2 Pairs, slots and lanes
--------------------------

The 32 element-beam pairs are numbered ``p = 4e + j``. Pair ``p`` serves
element ``e = p / 4`` and beam ``b = (j + e) mod 4``. In slot ``t`` of a
subcarrier, lane ``l`` works on pair ``p = t * LANES + l`` and is idle where
``p >= 32``. Every lane holds an accumulator for each of the four beams, and
the beam adder tree sums the LANES partial sums of each beam.

The mapping at the planned 4 lanes is below. Slot ``t`` is element ``t``, and
lane ``l`` serves beam ``(l + t) mod 4``.

======  ===========  ===========  ===========  ===========
Slot    Lane 0       Lane 1       Lane 2       Lane 3
======  ===========  ===========  ===========  ===========
0       e0 b0        e0 b1        e0 b2        e0 b3
1       e1 b1        e1 b2        e1 b3        e1 b0
2       e2 b2        e2 b3        e2 b0        e2 b1
3       e3 b3        e3 b0        e3 b1        e3 b2
4       e4 b0        e4 b1        e4 b2        e4 b3
5       e5 b1        e5 b2        e5 b3        e5 b0
6       e6 b2        e6 b3        e6 b0        e6 b1
7       e7 b3        e7 b0        e7 b1        e7 b2
======  ===========  ===========  ===========  ===========

Each beam bank holds the checkpoints of one beam for all elements, two
elements to a word. At 4 lanes the lane that serves beam ``b`` moves each
slot, and each bank is read once in two slots.

The supported lane counts are below. The subcarrier rate is the core clock
over SLOTS. A 100 MHz carrier at 30 kHz spacing needs 3,276 subcarriers per
symbol and 28,000 symbols per second, which is 91.7 M/s.

======  =======  ===================  ==================  ==============  ===========
LANES   SLOTS    Idle lane-slots      Subcarrier rate     Latency         Limit
======  =======  ===================  ==================  ==============  ===========
3       11       1 of 33              96.6 M/s            20 cycles       21 cycles
4       8        0 of 32              132.8 M/s           17 cycles       18 cycles
5       7        3 of 35              151.8 M/s           16 cycles       17 cycles
6       6        4 of 36              177.1 M/s           15 cycles       16 cycles
======  =======  ===================  ==================  ==============  ===========

4.3 Arithmetic
--------------

The model in model/chives_model.py and the RTL agree bit for bit. In the
equations below ``>>>`` is an arithmetic shift, ``rnd_n(x) = (x + 2^(n-1)) >>> n``
rounds half up, and ``sat_n`` clips to the signed ``n``-bit range.

On a reload subcarrier (``k mod 64 = 0``) each lane takes the checkpoint of
point ``k / 64`` of the subcarrier's set, ``w = c << 4``. On any other
subcarrier it takes the weight that it wrote back in the previous subcarrier.
The write-back rotates the weight with one rounding of the exact complex
product:

.. code-block:: text

   re  = wI*dI - wQ*dQ                     im  = wI*dQ + wQ*dI
   wI' = sat18(wI + rnd16(re))             wQ' = sat18(wQ + rnd16(im))

The MAC operand is the weight rounded to Q1.13 and saturated:

.. code-block:: text

   oI = sat14(rnd4(wI))                    oQ = sat14(rnd4(wQ))

The saturation is needed because a weight near +1 rounds to 8,192, which a
14-bit operand would read as -1. The checkpoint (8151, -818) with the step
(-3, 655) reaches (131071, -10) after ten rotations and shows this case. Each
product ``x * o`` is exact, and the beam sum adds the eight products of a beam
exactly in 28 bits. The beam output is

.. code-block:: text

   y = sat16(rnd_shift(acc))               (y = sat16(acc) when shift = 0)

per component, with ``shift`` taken from the ring register SHIFT (reset
value 10).

4.4 Throughput and latency
--------------------------

A sample beat that moves on edge ``E`` is held in the staging register. The
lane copies load at ``E + 2``, which starts slot 0, and slot ``t`` is the cycle
between edges ``E + 2 + t`` and ``E + 3 + t``. ``smp_ready`` is high in the
cycle that ends at edge ``E + SLOTS``, so that with ``smp_valid`` and
``bm_ready`` held high beats move exactly SLOTS edges apart and the lanes are
never idle. The staging register never queues a beat, and the pipeline behind
it never stalls.

``smp_ready`` is also gated by a credit check. It is high only while the output
buffer has room for every subcarrier in flight plus the new one, so that a beat
that moves can always complete. With 4 buffer entries and ``bm_ready`` held
high the check never holds a beat back.

The latency budget is below, counted in ``core_clk`` edges from the edge on
which a sample beat moves to the edge on which its beams move with
``bm_ready`` high. The rounding register drives the beam port directly while
the output buffer is empty.

=====================================================  ===============  ==============
Step                                                   Edges            Edge reached
=====================================================  ===============  ==============
Staging register, then lane copies and bank address    2                E + 2
Slots 0 to SLOTS - 1                                   SLOTS - 1        E + SLOTS + 1
Complex multiply, two stages                           2                E + SLOTS + 3
Accumulate                                             1                E + SLOTS + 4
Lane output register                                   1                E + SLOTS + 5
Beam adder tree                                        2                E + SLOTS + 7
Rounding and saturation, drives the port               1                E + SLOTS + 8
Beams move                                             1                E + SLOTS + 9
Total                                                  SLOTS + 9        17 at 4 lanes
=====================================================  ===============  ==============

The requirement is SLOTS + 10, so one edge of margin is left at every lane
count. The rotation of a pair must write back within SLOTS cycles so that the
next subcarrier's slot reads it, which is 6 cycles at 6 lanes.

4.5 Weight error
----------------

The error of a weight is taken at the MAC operand, relative to the exact
weight ``a * exp(j(phi + theta*k))``, and must be below -40 dB at every
subcarrier between two reloads. The first plan held weights and steps in
Q1.13. Its largest step magnitude below one is 0.99988, which alone loses
7.7e-3 over 63 rotations, and a weight of magnitude 0.25 loses far more to
rounding. Weights are therefore held at 18 bits and steps as ``d = s - 1``.

The error sources are below, as bounds after 63 rotations for weights of
magnitude 0.25 (the worst case) and 1.

======================================  ==========================  ============  ============
Source                                  Bound per event             At 0.25       At 1
======================================  ==========================  ============  ============
Checkpoint rounding to Q1.13            2^-14 x sqrt(2), once       3.5e-4        8.6e-5
Step rounding (LSB 2^-16)               2^-17 x sqrt(2) x abs(w)    6.8e-4        6.8e-4
Rotation rounding to Q1.17              2^-18 x sqrt(2)             1.4e-3        3.4e-4
Operand rounding to Q1.13               2^-14 x sqrt(2), once       3.5e-4        8.6e-5
Sum, relative                                                       2.7e-3        1.2e-3
Sum, in dB                                                          -51.3 dB      -58.5 dB
======================================  ==========================  ============  ============

Operand saturation adds at most 1.2e-4 (-78 dB) to a unit weight on an axis.
model/check_error.py evaluates the operand against the exact weight at every
subcarrier 0 to 63 after a reload, over 1,152,000 weights (delays of 0.5 to
50 ns in 0.5 ns steps with either sign, magnitudes 0.25 to 1 in steps of 0.05,
and 360 phases) and 6,400 unit weights placed to reach an axis at chosen
subcarriers. Its output on the design's formats is below.

.. code-block:: text

   sweep            1152000 weights  worst   -54.8 dB  at delay +1.5 ns, magnitude 0.25, phase 271.0 deg, subcarrier 60  misses 0
   axis crossings      6400 weights  worst   -62.3 dB  at delay -21.0 ns, magnitude 1.00, phase 90.0 deg, subcarrier 62  misses 0
   WEIGHT ERROR PASS

The worst figure, -54.8 dB, leaves 14.8 dB of margin. The same script with
``--step-format q1.13`` gives -31.5 dB and with ``--no-saturation`` gives
+6.0 dB, and both fail (runs/weight_error.rst).

4.6 Delay range
---------------

The stated element delays of 0.5 to 50 ns, with either sign, are checked in
full by model/check_error.py. The step format carries delays up to 660 ns,
where the step's Q part reaches 8,191. The script run with
``--max-delay-ns 660`` (100 delays from 0.5 to 660 ns) gave -55.8 dB, but
that range is sampled more coarsely and is not part of the specification.
Checkpoints and steps are computed by the host, which rounds each component
half up and clips to the 14-bit range.


5 Coefficient sets
==================

5.1 Loads and swaps
-------------------

Two sets of checkpoints and steps are held, one active and one that can be
loaded while the active set runs. A load writes the set that is not active.
When no set is valid it writes the set that was active last, which is set 0
after a core reset, and a BIST run leaves that index unchanged. A set becomes
valid on the edge on
which its word 1,055 moves with ``ld_last``. A valid inactive set is swapped in
by the first ``smp_first`` beat that moves on a later edge than that
``ld_last``, or at once when no set is active. A ``smp_first`` beat on the
same edge as ``ld_last`` would not use the new set, but the case does not
arise, because step words never move on the same edge as a sample beat
(section 5.2). The set travels with
each subcarrier through the pipeline, so that the subcarriers of the old symbol
still in the lanes finish on the old set. The swap makes the old set invalid.

The banks are single-port. ``ld_ready`` therefore stays low while a swap is
pending and after a swap until the last subcarrier of the old set has made its
checkpoint and step reads. A symbol that ends just after a reload subcarrier
(``k`` = 64 or 128) followed by ``smp_first`` is the tightest case, because the
reload reads the old banks until just before the swap.

5.2 Step writes
---------------

Every step memory holds all 32 steps of both sets, at address
``set * 32 + p``, so that any lane count works. A step word is written to all
step memories in one cycle in which no lane reads a step. Lanes read no step
while they work a subcarrier with ``k mod 64 = 63`` (the next one reloads),
in idle slots where every lane is idle, and while the lanes are idle. On every
other subcarrier each lane reads its step memory exactly once in each slot in
which it works a pair, and never in a slot in which it is idle. The step is
fetched ahead of the rotation, so the reads of a subcarrier fall in the
SLOTS cycles that start on the edge on which its sample beat moves, two
cycles ahead of the slot timing of section 4.4. ``make step-reads`` counts
the reads at the step memory pins against this rule.

A step word is accepted (``ld_ready`` high) only when its write cycle is
assured, so that a set is complete and usable from the edge on which its last
word moves. A free cycle in which a sample beat can be taken goes to the
sample beat, so that a load never slows the sample stream.

At full rate, free cycles come once every 64 subcarriers within a symbol. A
subcarrier with ``k mod 64 = 63`` then gives SLOTS - 1 step cycles, because
the cycle in which the next beat is taken goes to the sample stream. With
3,276-subcarrier symbols the last free subcarrier of a symbol is ``k`` = 3,263,
and the next is ``k`` = 63 of the next symbol, 76 subcarriers later. A step
word therefore waits at most 76 subcarriers (608 cycles at 4 lanes) at full
rate. At 4 lanes the 32 steps of a set need five free subcarriers (7 steps
each), so the steps of a load at full rate take at most 76 + 4 x 64 = 332
subcarriers, about 2.5 us. Symbols shorter than 64 subcarriers at full rate give no free cycle, and
a load then completes only in a pause of the sample stream. The source must
leave such a pause when it sends short symbols and a new set.

5.3 Errors and flags
--------------------

``ld_last`` on any word other than word 1,055, or word 1,055 without
``ld_last``, is a load error. The sticky ``load_error`` flag is set, the set
stays invalid, and the next word is word 0 of a new load. Words already
written by the failed load stay in the banks and are overwritten by the next
load.

The subcarrier count ``k`` is 12 bits. In releases 1.0 to 1.2 a beat
without ``smp_first`` that arrives when ``k`` is 4,095 sets the sticky
``overflow`` flag, and ``k`` wraps to 0, which reloads from point 0. The
beams of the rest of that symbol are computed with the weights of its first
subcarriers and are not meaningful.

*(release 1.3)* That beat, the overflow beat, still sets ``overflow`` by the
same sticky and clear rules, but it is discarded without a beam and without
a change of ``k``, and the sample staging enters resynchronisation (section
5.4). No beam computed with the wrong reload points then leaves the block. A
beat with ``smp_first`` at ``k`` = 4,095 is an ordinary first beat, and a
beat discarded in resynchronisation sets nothing. The overflow beat is
taken like any other discarded beat, with the same ``smp_ready`` and slot
timing. With ``move`` for a beat that moves, the sample staging
decides as follows:

   ``k_last = (count_k == 4,095)``

   ``move_real = move & (smp_first | ~(resync | k_last))``

   ``overflow_beat = move & ~smp_first & ~resync & k_last``

Every register of the sample staging that follows a beat (``count_k``, the
set swap, the slot sequencer, ``since``, ``credit`` and the lane copies) uses
``move_real``, so the overflow beat changes nothing else. The next state of
the three registers of the rule is below, the first condition that holds
taking effect.

============  ==========================  ========================================
Register      Condition                   Next state
============  ==========================  ========================================
``count_k``   core reset or BIST clear    0
``count_k``   ``move_real``               0 with ``smp_first``, else ``k`` + 1
``resync``    core reset or BIST clear    1
``resync``    ``move_real``               0
``resync``    ``overflow_beat``           1
``overflow``  core reset                  0
``overflow``  ``overflow_beat``           1
``overflow``  ``clr_overflow``            0
============  ==========================  ========================================

A register holds its value when no condition holds. A set of ``overflow``
therefore wins over a clear at the same edge, and a core reset clears it.

5.4 Resynchronisation
---------------------

After a core reset or a BIST run no set is valid and ``smp_ready`` stays low
until a set is active. The source may then still hold a beat from the middle of
a symbol. Once a set is active, sample beats without ``smp_first`` are
accepted and discarded, without beams and without a change of ``k``, until a
beat with ``smp_first`` moves. The beams that follow are therefore always
computed with the right reload points. *(release 1.3)* The overflow beat of
section 5.3 also enters this state, with its set still active.

5.5 Full-scale flags *(release 1.1)*
------------------------------------

Release 1.1 adds four sticky full-scale flags, one for each beam, read in the
ring register FULLSCALE at address 0x05 and cleared by CLEAR bit 2
(*Chives-DBF Interface*, section 4.4). They tell the host that SHIFT is too
small for the signal. The flags belong to the rounding stage
(``u_out_round.fullscale``) and run on the free-running ``core_clk``, not on
the rounding register's gated clock, since a clear must act while no beat
moves.

A beat sets flag ``b`` in the cycle after it loads the rounding register, when
``round_valid`` is high, if the I or Q word of beam ``b`` in the rounding
register is ``0x7FFF`` or ``0x8000``. Saturation gives only these two values,
so every clipped beat is seen. The next state of the flags is

   ``fullscale <= reset ? 0 : ((clear ? 0 : fullscale) | set)``

where ``clear`` (``clr_fullscale``) is high for exactly one cycle for each
request that reaches the core, the cycle after the core takes its transfer,
as for ``load_error`` and ``overflow``. A set in the cycle of a clear wins,
and the core reset wins over both. Subcarriers in flight when the enable
falls or a BIST run starts finish and set flags by this rule. No beat loads
the rounding register during the March or while the datapath is empty, and
SHIFT only changes the values rounded, so these leave the flags as they are.

The flags travel to the ring with the other status flags. The status word of
the core-to-ring handshake grows from 7 to 11 bits, ``{fullscale, bist_fail,
bist_done, active_set, set1_valid, set0_valid, overflow, load_error}``, and the
configuration word of the ring-to-core handshake from 7 to 8 bits, with the
clear request of the full-scale flags in bit 7. A clear request rides on one
launch exactly once, as bits 0 and 1 do. No new crossing scheme is needed, and
the bounds of section 6.2 hold unchanged. The registers added are below.

==============================================  =========  =====  ====================================
Register                                        Clock      Bits   Content
==============================================  =========  =====  ====================================
``u_out_round.fullscale``                       core_clk   4      the flags
``u_ring_node.u_status_cdc.held[10:7]``         core_clk   4      flags at the status launch
``u_ring_node.u_status_cdc.receive_data``       ring_clk   4      flags in the ring domain, bits 10:7
``u_ring_node.clear_pending[2]``                ring_clk   1      clear request waiting for a launch
``u_ring_node.u_config_cdc.held[7]``            ring_clk   1      clear request at the launch
``u_ring_node.u_config_cdc.receive_data[7]``    core_clk   1      clear request in the core domain
==============================================  =========  =====  ====================================

The ring node's outgoing byte register ``ring_out_data`` is the only release
1.0 register whose next state changes. A read of 0x05 returns the flags from
the ring copy of the status word, where release 1.0 returned 0.


6 Control and test
==================

6.1 Clock domains
-----------------

The block has three clocks, all asynchronous to each other. Their domains are
below.

============  ==========  ===========  ===========================================
Clock         Period      Reset        Domain
============  ==========  ===========  ===========================================
core_clk      0.941 ns    core_rst_n   datapath, memories, BIST, bus stages
ring_clk      10 ns       ring_rst_n   ring node and register file
tap_tck       20 ns       tap_trst_n   TAP controller and its data registers
============  ==========  ===========  ===========================================

6.2 Crossings
-------------

Every signal that crosses between the domains uses one of the schemes below.
No other path crosses, and the constraints treat these paths as asynchronous.

============================  ==============  ==============  ===============================================
Signal                        From            To              Scheme
============================  ==============  ==============  ===============================================
CTRL, SHIFT, clear requests   ring_clk        core_clk        toggle handshake, data held until acknowledged
Status flags, full-scale      core_clk        ring_clk        toggle handshake, data held until acknowledged
flags *(release 1.1)*
BIST start bit                tap_tck         core_clk        ``sync_2ff`` without reset, counted on a rise
BIST running                  core_clk        tap_tck         ``sync_2ff``
BIST done                     core_clk        tap_tck         ``sync_2ff``, then three ``tap_tck`` flops
BIST fail flags               core_clk        tap_tck         held stable, taken on the rise of synchronized
                                                              done, shown with done
core_rst_n, ring_rst_n        pin             own clock       ``rst_sync``, asynchronous assertion
============================  ==============  ==============  ===============================================

Both ring handshakes run continuously. The sender launches its current value
whenever the previous transfer has been acknowledged, so that a full transfer
follows every reset of either side. After a reset of either domain alone the
core therefore uses the ring's current values and the ring shows the core's
current status, whatever the number of writes before the reset. A transfer
that follows a sender reset and repeats old data is not counted as a new
launch, so that a clear request acts exactly once. The core's copy of the
enable bit resets to 0, so that after a core reset no sample is taken before
the ring's values have arrived. ``make proof`` proves for ``ring_cdc``, without
a depth bound, that no event repeats, that events come in launch order with
their launch data and are lost only to a reset, and that ``held`` is never
captured within a receive cycle of a change, both for free clocks after the
power-up reset and for resets at any time of the lengths in section 6.3 with
one ``core_clk`` edge in each ``ring_clk`` cycle
(runs/ring_handshake_proof.rst).

6.3 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously through ``rst_sync`` in their own domain. The flops that hold
the state of those domains (valid and ready flags, counts, set state, state
machines, the ring's registers and the ring crossing's request and
acknowledge levels) take a synchronous reset from the synchronized reset, because ASAP7
has no scan flop with an asynchronous reset. These flops have no reset:

- the bus stages, the synchronizer flops and the BIST start synchronizer;
- data and pipeline registers that are loaded before they are used, under a
  flag that has a reset: the sample stage's staged data and its sequencer's
  slot, set, point and flags, the rotation and MAC lanes' pipelines and
  accumulators, the load's write stage and held checkpoint word, and the
  ring crossing's held word and its request level, which a sender reset
  leaves alone so that it never moves the data under a capture;
- copies of a signal that has a reset, which follow it one or two
  ``core_clk`` cycles later: the SRAM wrappers' BIST compare flags and the
  rounding stage's copy of the shift.

The four-state reset run (runs/reset_known.rst) saw no unknown value on a
control output after any of the resets.

``tap_trst_n`` clears the TAP state, instruction register and TDO enable
directly, with recovery and removal timed against ``tap_tck``, so that it acts
with ``tap_tck`` stopped.

The effect and minimum length of each reset are below. A port whose logic is
in reset accepts no transfer: ``smp_ready``, ``ld_ready`` and ``bm_valid``
are forced low asynchronously from the moment ``core_rst_n`` falls.

============  ===============================================  ==========================================
Reset         Effect                                           Minimum length
============  ===============================================  ==========================================
core_rst_n    Datapath, sets, flags, BIST controller and the   4 ``ring_clk`` cycles (40 ns, 43
              core side of the ring handshakes. Clears every   ``core_clk`` cycles), both clocks running
              set valid flag and arms resynchronisation.
              Keeps the memories, the bus stages and the
              BIST start synchronizer.
ring_rst_n    Ring node, frame counters and registers (CTRL,   2 ``ring_clk`` cycles (20 ns), both clocks
              SHIFT to reset values). The core keeps its last  running
              CTRL and SHIFT until the reset values arrive.
tap_trst_n    TAP state (Test-Logic-Reset), instruction        10 ns, with ``tap_tck`` running or stopped
              register (IDCODE), TDO enable low, start bit 0.
              Does not stop a BIST run that has started.
============  ===============================================  ==========================================

The core reset is the longest because of the status handshake toward the
ring. A status transfer that is in flight when the core reset falls is taken
by the ring within two ``ring_clk`` edges and acknowledged, and the core must
not launch the next transfer before that, or the ring could capture the held
data while it changes. Two ``ring_clk`` edges, the ring's capture and the
acknowledge's two ``core_clk`` edges take at most about 22 ns, and the minimum
of 40 ns leaves margin. The same length lets the BIST start synchronizer and
the two bus stages, which have no reset, fill with known values. The ring
reset must last until the ring's dropped request has reached the core and the
core's acknowledge has come back, which two ``ring_clk`` cycles and the
release through ``rst_sync`` cover. ``tap_trst_n`` acts on the TAP flops directly, and its
release is timed like ``tap_tms``, at most 9 ns after a rising edge of
``tap_tck``.

6.4 Memory BIST
---------------

Memory BIST is started from the TAP by setting the start bit of MBIST_CTRL.
The bit crosses to ``core_clk`` through a synchronizer without reset and starts
a run only on a rise seen after the synchronized bit was low since the core
reset. A core reset alone therefore never restarts BIST, even with the start
bit held at 1.

A run proceeds as follows:

1. ``smp_ready`` and ``ld_ready`` go low. The subcarriers in flight finish
   and the output buffer empties through ``bm_ready``.
2. A partial load is aborted with the ``load_error`` flag and its sequencer
   restarts at word 0.
3. March C- runs on all 12 memories in parallel, with the step memories at
   addresses 0 to 63.
4. No set is valid, ``k`` is cleared and resynchronisation is armed.
5. ``done`` is set with one fail flag for each memory.

The pass-through bus keeps running throughout. The flags cross to ``tap_tck``
once they are stable and are read through MBIST_STATUS.

6.5 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
``0001`` and Test-Logic-Reset selects IDCODE. ``tap_tdo`` and ``tap_tdo_en``
change on the falling edge of ``tap_tck``, and ``tap_tdo_en`` is high in
Shift-IR and Shift-DR only. The instructions are listed in
*Chives-DBF Interface*, section 5.

6.6 Scan
--------

Scan uses 9 chains of SDFH flops, which the flow swaps in after the floorplan
and stitches by location after a first global placement. Chains 0 to 7 hold
``core_clk`` flops and chain 8 holds ``ring_clk`` flops. ``test_mode``
bypasses the reset synchronizers and holds every SRAM chip enable low.
``scan_en`` drives the test enable of every clock gate. The RTL declares the
scan ports and ties ``scan_out`` low.

The flops that stay off the chains are below, with the reason for each.

=================================  ==========================================================
Flops                              Reason
=================================  ==========================================================
``tap_tck`` domain                 They have asynchronous reset, for which the kit has no
                                   scan flop, and the TAP must keep working while the chains
                                   shift, since it controls test.
``rst_sync`` stages                They have asynchronous reset and are bypassed by
                                   ``test_mode``, so they drive no logic during scan.
Spare flops *(release 1.2)*        They are unclocked and tied until a later change uses
                                   them (section 14.5).
=================================  ==========================================================

The first stage of each ``sync_2ff`` is on a chain, but never at a chain's
end. While the chains shift it takes its scan input and not the signal from
the other domain, and a chain that ended on it would pass a possibly
metastable value straight to ``scan_out``.


7 Memories
==========

The block contains 12 macros of two kinds from the kit's fake SRAM set, each
behind a project wrapper. The wrapper muxes the BIST port, compares read data
for BIST, and forces the chip enable low under ``test_mode``. The macros are
below.

=================  =====  ==============  ============  ===========================================
Macro              Count  Size (um)       Wrapper       Use
=================  =====  ==============  ============  ===========================================
fakeram_256x64     8      16.72 x 42      sram_ckpt     checkpoints of one beam and set
fakeram7_64x28     4      14.63 x 6       sram_step     steps of both sets, one memory in each lane
=================  =====  ==============  ============  ===========================================

The kit's simulation model of the 256x64 ORs each write into the stored word,
and the 64x28 comes without a behavioural model. March C- would flag every bank
with the first, and a second load would give the OR of two sets. Both macros
therefore have project-written models in tb/models/ that read the old word and
overwrite it on a write, with the read data held while the chip enable is low.
The same models are used in RTL and netlist simulation and are named in the
sign-off configuration.

The kit gives the macros a typical Liberty view only. Timing through them is
derated by 10% in both directions, and every figure that rests on that view is
an estimate.


8 Timing
========

8.1 Modes
---------

Each mode has its own SDC with case analysis on ``test_mode`` and ``scan_en``.
The modes and their clock periods are below.

=======  ==========  =========  =========  ===============================================
Mode     core_clk    ring_clk   tap_tck    Case analysis
=======  ==========  =========  =========  ===============================================
func     0.941 ns    10 ns      20 ns      test_mode 0, scan_en 0
mbist    0.941 ns    10 ns      20 ns      test_mode 0, scan_en 0, BIST select 1
shift    10 ns       10 ns      20 ns      test_mode 1, scan_en 1
=======  ==========  =========  =========  ===============================================

Setup is checked at the SS corner and hold at SS and FF, with 5% on-chip
variation, 28 ps setup uncertainty and 8 ps hold uncertainty.

8.2 Clock structure
-------------------

The three clocks enter on the south edge and have no generated or divided
clocks. Wide registers that load rarely are clocked through the ``clk_gate``
wrapper, which holds one ASAP7 ICG cell, and every gate's test enable is
``scan_en``. The gated groups are below.

=====================================  =========================================
Register group                         Enable
=====================================  =========================================
Staging register                       ``smp_ready`` high
Lane sample copies                     the edge that starts slot 0
Load word register                     ``ld_ready`` high
Weight register file entry             write-back of that slot
Checkpoint word buffer of a beam       a word of that beam is read
MAC lane output sums                   a subcarrier's sums are complete
Beam adder tree stages                 the stage's input is valid
Rounding register                      a tree sum is valid
Output buffer entry                    a beam beat is written to that entry
=====================================  =========================================

The SRAM clock pins hang on the ungated ``core_clk`` tree, together with the
registers, so that the macro timing is balanced against the logic around it.
The ``core_clk`` tree runs from the south edge up the centre and into the four
lane columns, where most of its sinks lie. The ``ring_clk`` and ``tap_tck``
trees are small and stay near the south edge.

8.3 Port budgets
----------------

Port delays are counted from the mean clock arrival. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF. The budgets are
below. A ready port takes its stream's budget in the other direction.

=================================================  ==========  ========  ========
Ports                                              Clock       Input     Output
=================================================  ==========  ========  ========
``smp_valid``, ``smp_first``, ``smp_data``         core_clk    376 ps
``smp_ready``                                      core_clk              376 ps
``ld_valid``, ``ld_last``, ``ld_data``             core_clk    470 ps
``ld_ready``                                       core_clk              470 ps
``bm_valid``, ``bm_first``, ``bm_data``            core_clk              423 ps
``bm_ready``                                       core_clk    423 ps
``dlb_in_valid``, ``dlb_in_data``                  core_clk    470 ps
``dlb_out_valid``, ``dlb_out_data``                core_clk              470 ps
``ring_in_*``, ``ring_out_*``                      ring_clk    4.5 ns    4.5 ns
``tap_tms``, ``tap_tdi``, ``tap_tdo``,             tap_tck     9 ns      9 ns
``tap_tdo_en``
``scan_in``, ``scan_out``                          shift       4.5 ns    4.5 ns
=================================================  ==========  ========  ========

``smp_ready``, ``ld_ready`` and ``bm_valid`` come straight from registers and
are gated only by the asynchronously asserted reset. ``bm_ready`` passes through a few gates
before a register, so that no combinational path runs from one port to
another.


9 Floorplan
===========

The outline is a wide 2:1 rectangle with the pass-through bus along its long
axis. The die area is set at RTL freeze from 52% utilization, counted as placed
standard cells (taps included, fill and decap excluded) plus macros, over the
core. The frozen netlist needs 14,029 um2 of routed cells and macros, so
52% gives a core of 26,980 um2. With the 1.08 um core margin and the row and
site grid, that is a die of 235.6 x 117.8 um and a core of 26,970 um2. The
east column of bump pads needs a die at least 235 um wide (section 11.1),
which this outline holds with 0.6 um to spare (run record
``outline_52.rst``).

The pins are placed by interface as below.

========  ============================================================
Edge      Ports
========  ============================================================
North     samples, load stream
West      ``dlb_in_valid``, ``dlb_in_data``
East      ``dlb_out_valid``, ``dlb_out_data``
South     beams, clocks and resets, register ring, TAP, test and scan
========  ============================================================

The set 0 banks stand flush with the north core edge and the set 1 banks flush
with the south core edge, one pair in each of four lane columns. Beam ``b``'s
banks sit in column ``b``. Each bank's M4 pins face the lane logic of its
column, and each lane's step memory sits below the set 0 bank of its column.
Sample staging sits at the north centre and fans out to all columns. The beam
adder tree and output rounding sit at the south centre, and the ring, TAP and
BIST at the south edge. The multiplier arrays are spread over the four
columns so that no bump carries more than its share of the current.

The bus channel runs west to east between the bank rows and is 31.6 um
tall, of which 24.6 um lie clear of the step memories and their halos, with ``u_dlb_stage1`` in the west third and ``u_dlb_stage2`` in the east
third. M5 and M7 are vertical in this kit, so the bus runs on M4 (48 nm pitch)
and M6 (64 nm pitch) and uses M5 and M7 only for its jogs. The 24.6 um
clear of the step memories hold 511 M4 tracks and 383 M6 tracks. With the
257 bus wires split between the two layers, the bus takes about 25% of the
M4 tracks and 34% of the M6 tracks. The M6 straps in the channel may take at most a quarter of its M6
tracks, so that at least half of them stay free for the lanes' local routing.
The grid's M6 straps, a VDD and VSS pair of 0.288 um with 0.096 um between
them every 4.32 um, block about 12 of every 67 tracks, which is 18%.

Signals route on M2 to M7. M8 and M9 carry power only.


10 Area
=======

The area estimate is below. The macro figures come from the kit's LEF and the
standard-cell figures from the cell count estimated before synthesis, so the
whole table is an estimate until the first placed design.

=====================================================  ========================================
Item                                                   Estimate
=====================================================  ========================================
Standard cells                                         53,000, of which about 11,000 flops
Standard-cell area, scan flops and taps included       8,750 um2
Macros                                                 8 x 16.72 x 42 + 4 x 14.63 x 6 = 5,970 um2
Core at 52% utilization                                28,300 um2, about 238 x 119 um (plan)
=====================================================  ========================================

The scan swap adds about 800 um2 and the tap cells 150 to 200 um2, which are
included above. The routed layout of the frozen netlist came out smaller,
at 8,060 um2 of cells with taps, which gives the 235.6 x 117.8 um die of
section 9. The east column of bump pads reaches x = 235 um (section 11),
which any die of 235 um width or more assures.


11 Power grid
=============

11.1 Bumps
----------

Supply comes from package bumps at ``(25 + 50i, 25 + 50j)`` um from the die's
lower-left corner, VDD where ``i + j`` is even and VSS where it is odd. Each
bump feeds its straps under an assumed 20 um pad, which must lie inside the
die. On the 235.6 x 117.8 um die the bumps are below.

=========  =========  =========  =========  =========  =========
y \\ x     25 um      75 um      125 um     175 um     225 um
=========  =========  =========  =========  =========  =========
75 um      VSS        VDD        VSS        VDD        VSS
25 um      VDD        VSS        VDD        VSS        VDD
=========  =========  =========  =========  =========  =========

The pad at x = 225 um reaches 235 um, and the pad at y = 75 um reaches 85 um,
so every pad lies inside the die.

11.2 Straps
-----------

The grid has M1 rails with M2 followpins, M5 vertical straps joined to the
macros' M4 pins, M6 horizontal straps, M7 vertical straps, and wide M8 and M9
straps. The M9 straps run in VDD and VSS pairs under each bump column, so that
every bump lands on a strap of its own net. M8 and M9 straps are 2 um wide
with 1 um between a VDD strap and its VSS neighbour, the largest width and
the wide-metal spacing of the deck. A step memory is only 6 um tall, so it
gets M6 straps of its own at half the core's M6 pitch and wider M5 straps.
The widths, pitches and via stacks of the grid as built, with the bump
assignment, are listed in ``doc/power_grid.rst``, which ``make bumps``
writes from the power grid stage.

11.3 Static drop
----------------

The limit is 3% of the supply on each rail at 1.25 times the peak workload's
power. Static drop is proportional to current, so it is checked as 2.4% of the
TT supply (16.8 mV of 0.7 V) at the workload's own power. The workload is the testbench run
``test=workload``, with full-scale random samples, every lane busy, reloads, a
concurrent set load and the bus toggling every cycle. Its power, and the drop
at that power, are taken over the span in which every lane is busy, from the
rising ``core_clk`` edge at which the first sample beat moves to the one at
which the last beam beat moves; the run's head, in which the set load runs
ahead of the samples, is left out. Each sign-off configuration gives that
span as its power window, and ``make power-windows`` checks it against the
bench. The SRAMs are counted at
3 mW for each 256x64 and 1 mW for each 64x28, 28 mW in all. The kit's SRAM
Liberty charges about 3 mW at this clock for either size, so the power
analysis reads a run-time copy of it with its power set to zero and adds the
required figures.


12 Verification
===============

The bit-exact model in model/ comes first. model/gen_cases.py writes the
vectors in tests/cases/, and the self-checking testbench tb/chives_dbf_tb.sv
compares the beams against them. The cases are below.

==========  =====  ======  ======  ==========================================================
Case        Shift  Beats   Loads   Content
==========  =====  ======  ======  ==========================================================
basic       11     90      1       two symbols, for quick checks
workload    10     1,200   2       full-scale samples, 300-subcarrier symbols, second set
                                   used from the third symbol
wrap        10     200     1       weights that cross each axis at full scale, output
                                   saturation on I and Q
short       10     347     2       symbols of 1 to 63 subcarriers, second set after a pause
swap        10     505     3       symbol cut after the reload at ``k`` = 64, a set loaded
                                   twice into the same banks
overflow    10     4,176   1       4,166 beats without ``smp_first``
==========  =====  ======  ======  ==========================================================

Each case directory holds four files, which the testbench reads with
``$readmemh``. Each file begins with a comment line saying that it was
generated. The files are below.

=============  ==================================================================
File           Content, one word per line
=============  ==================================================================
meta.hex       32-bit words: load words, sample beats, beam beats, output shift,
               number of loads ``L``, then for each load the index of the
               ``smp_first`` beat from which it is used (``0xFFFFFFFF`` for
               never)
loads.hex      64-bit load words, all loads back to back, 1,056 words each
samples.hex    41 hex digits, ``{3'b0, smp_first, smp_data}``
beams.hex      33 hex digits, ``{3'b0, bm_first, bm_data}``
=============  ==================================================================

Load 0 is complete before sample 0. For each later load, the first
``smp_first`` beat that moves on an edge later than the load's ``ld_last``
must be the beat named in meta.hex. The testbench holds that beat until
``ld_last`` has moved, and sends ``ld_last`` no earlier than the edge of the
previous ``smp_first`` beat. Discarded beats are not in the files. The
vectors do not depend on ``LANES``.

model/test_model.py checks the arithmetic corner cases and the set rules of
the model, and model/check_error.py checks the weight error (section 4.5).
``python3 model/gen_cases.py --check`` fails when a committed vector file
differs from what the model generates.

*(release 1.3)* The model, the generator and the testbenches of release 1.3
are patches in eco/overflow/, applied after release 1.1's to the copies in
build/chives_dbf_overflow/src (``make overflow-src``). The committed vectors
stay those of releases 1.0 to 1.2. ``make overflow-cases``, which
``make overflow-src`` runs, checks the patched model with its own
model/test_model.py and writes every case with the patched generator into
build/chives_dbf_overflow/src/tests/cases, where the release 1.3 testbench
reads them. It fails when a case other than overflow differs from the
committed one. In the overflow case each beat that release 1.3 discards has
the beams.hex line ``2 << 128`` (bit 129 set), and the testbench fails when
it expects beams for such a beat or discards a different number of beats.

The run ``test=overflow`` of the release 1.3 testbench checks the cases
below. Each starts after 4,096 beats of the overflow case from a symbol
start, whose beams are checked. The sign-off allows twelve runs, so release
1.3's design file runs it in one run with ``test=errors``, as
``+test=overflow +next=errors``.

==================================  =============================================================
Case                                Checked
==================================  =============================================================
IDCODE                              ``0x1DB40001`` through the TAP
First beat at ``k`` = 4,095         beams of the new symbol, no beat discarded, ``overflow`` 0
Overflow beat against a clear       a CLEAR of bits 0 and 1 that acts at the edge of the
                                    overflow beat keeps ``overflow`` and clears a load error
                                    set one edge earlier, and the next beat is taken one edge
                                    after the overflow beat
Discards after a clear              68 beats discarded after a clear of ``overflow`` leave it
                                    at 0, and the next symbol resynchronises with its beams
                                    checked
Stall after the overflow beat       with ``bm_ready`` low, four subcarriers are taken, so the
                                    overflow beat took no room in the output buffer
Overflow beat at a core reset       offered as the core reset asserts, the beat does not move,
                                    ``overflow`` is 0 after the reset, and the beat and the rest
                                    of its symbol are discarded after the reload
Overflow beat before a core reset   moved half a cycle before the core reset asserts, the beat
                                    leaves ``overflow`` at 0 after the reset
Overflow beat waiting for enable    offered with CTRL enable 0, the beat does not move and
                                    ``overflow`` stays 0, and after a core reset the beat is
                                    discarded
==================================  =============================================================

``test=errors`` runs the whole overflow case, with 70 beats discarded and
``overflow`` set and cleared, and ``test=tap`` and ``test=reset_min`` read
the new IDCODE. ``make overflow-bench-sim`` runs ``test=overflow``,
``test=errors`` and ``test=tap`` in the simulator, and ``make
overflow-step-reads`` counts the step memory reads of release 1.3 with the
overflow run added.


13 Release 1.1 change
=====================

13.1 Method
-----------

Release 1.1 is built as a functional change of release 1.0's layout, because
the slice is already placed in the chip floorplan. Release 1.0's RTL,
testbench and flow scripts stay as they are, and ``make`` still builds its
database. The changes to the RTL and the testbench are patches in eco/fullscale/,
which ``make fullscale-src`` applies to copies under
build/chives_dbf_fullscale/src. The change starts from release 1.0's
hold-repaired routed database (stage ``6_3_hold``), before fill, so that no
filler stands where the new cells go. Its stages are below.

======================  ===================================================================
Step                    Action
======================  ===================================================================
Resynthesis             The patched RTL is synthesized with release 1.0's script and
                        settings (``make fullscale-synth``).
Changed points          Two equivalence runs of the resynthesized netlist against the
                        release netlist, with ``scan_en`` at 0. The first pairs the
                        registers by name and lists those that only release 1.1 has. The
                        second cuts those to inputs and lists every other point that
                        differs. Names alone would miss a register whose next state
                        changes.
Patch                   Each new register is copied with its fan-in from the
                        resynthesized netlist, down to ports and named cells (registers,
                        clock gates, macros, reset bypass cells). Each changed register
                        needs an entry in eco/fullscale/patch_list.txt, which ORs a term
                        into its D input. A changed point without an entry stops the
                        stage (``make test-fullscale-patch``).
Layout                  flow/chives_dbf/fullscale.tcl creates the cells and places them
                        at the mean of their drivers and loads. Legalization moves only
                        the new cells. New registers are scan flops.
Clock and scan          Each new register joins the nearest clock leaf that carries the
                        same clock through the same clock gates as in the resynthesized
                        netlist, the nearest ``scan_en`` leaf, and the chain of its clock
                        ahead of the nearest released flop of that chain.
Routing                 The nets whose pins changed lose their wires and are routed again,
                        globally and then in detail (stage ``6_2_fullscale``).
Hold                    Release 1.0's hold stage runs again, unchanged, over every
                        endpoint (stage ``6_3_hold`` of the change).
Fill, GDS and views     As in release 1.0 (``make fullscale-gds``, ``make fullscale-views``).
======================  ===================================================================

13.2 Changed points
-------------------

The changed-point runs find the 15 registers of section 5.5 and one release
register whose next state changes, the ring node's outgoing byte
``ring_out_data`` in bits 3:0. Its release 1.0 value is 0 for a read of
0x05, so the patch ORs into each D input a term that is the flag bit during
byte 2 of a read of 0x05 addressed to this node, and 0 otherwise, including
while the ring is in reset (eco/fullscale/read_fullscale.sv). No released
cell is moved or removed.

The changed layout is checked against the patched RTL by an equivalence run
(``make fullscale-equivalence``) and by its own sign-off configuration,
signoff/chives_dbf_fullscale.toml, whose frozen check holds the ports, pins,
pin order, outline and placement of the start database.


14 Release 1.2 spare cells
==========================

Release 1.2 adds groups of spare cells to release 1.1's routed layout, so
that the slice's base layers can be frozen with the chip and any later
change can be made in metal only. The spares and their tie wires are the
only additions. The function, ports, pins, outline and every release 1.1
cell stay as they are, and releases 1.0 and 1.1 still build unchanged.
``make signoff`` builds and signs off releases 1.0, 1.1 and 1.2 in turn.

14.1 Groups
-----------

Each group holds the 16 spares and 2 tie cells below, all LVT
(``_ASAP7_75t_L``). The mix covers a new register with its next-state logic,
a 2:1 select, a compare or parity bit, polarity and drive fixes, and a hold
fix.

=========  =====  ===========================================================
Cell       Count  Use
=========  =====  ===========================================================
SDFHx1     2      a new ``core_clk`` or ``ring_clk`` register
AO22x1     1      a 2:1 select with a decoded select, or an AND-OR term
AOI22x1    1      complex terms, set and clear logic
OAI22x1    1      complex terms, set and clear logic
NAND2x1    2      general logic
NOR2x1     2      general logic
AND2x2     1      general logic, compare
OR2x2      1      general logic, compare
XOR2x1     1      compare, parity
INVx2      2      polarity, a reset value changed by an inverter on each side
                  of a flop, a falling-edge clock
BUFx2      2      drive, a hold fix
TIELOx1    2      the group's tied inputs, 19 each (18 in a TAP group)
=========  =====  ===========================================================

The TAP's registers are cleared asynchronously by ``tap_trst_n``, which no
scan flop of the kit can do, and the TAP is on no chain (section 6.6). Each
group beside the TAP therefore holds a DFFASRHQNx1 in place of its second
SDFHx1, with a TIEHIx1 on its SETN and RESETN.

Every gate kind is one that synthesis may map to, so that the synthesized
patch of a later change can be matched to the spares by kind. The don't-use
list of synthesis (``*x1p*``, ``*xp*``, DFFHQx4, DFFLQx4, DHLx, DLLx and
SDF*) bars none of them. SDF* is barred in synthesis only because the scan
stage swaps each synthesized DFFHQNx1 for an SDFHx1, so a spare SDFHx1
stands for a synthesized DFFHQNx1. Note that the routed hold stage inserts
the RVT BUFx2, so a spare BUFx2 used as a hold fix gives a little less delay
than the stage's own buffer.

A group takes 8.15 um of row (2.20 um2), and a TAP group 8.37 um
(2.26 um2). The 31 groups add 68 um2 of cells, 0.25% of the core, which
takes the utilization from 52.1% to 52.4% (``make spares-checks``).

14.2 Tie-offs and names
-----------------------

Every spare input is tied to the level that keeps the spare idle, and every
spare output is left open. The levels come from the group's own tie cells,
each TIELOx1 serving the inputs nearer to it, and are below.

==================================  ======  ==========================================
Inputs                              Level   Tie net
==================================  ======  ==========================================
SETN, RESETN of the DFFASRHQNx1     high    ``spare_<group>_hi``
D, SI, SE, CLK of the flops         low     ``spare_<group>_lo0``, ``spare_<group>_lo1``
A, B, A1, A2, B1, B2 of the gates   low     ``spare_<group>_lo0``, ``spare_<group>_lo1``
==================================  ======  ==========================================

No spare is on a clock tree or in a scan chain, so the spares add no clock
load and change no chain. Every spare, tie cell and tie net carries
``dont_touch``, so that no repair stage resizes, buffers or removes them.

Spares are named ``spare_<group>_<cell>``, with the groups numbered ``g00``,
``g01`` and so on, so that scripts find them by query (for example
``spare_g07_nand2_1``). The cell names are below.

==================================  ===================================================
Cells                               Names
==================================  ===================================================
SDFHx1                              ``sdfh0``, ``sdfh1``
DFFASRHQNx1 (TAP groups)            ``dffasr0``, in place of ``sdfh1``
AO22x1, AOI22x1, OAI22x1            ``ao22``, ``aoi22``, ``oai22``
NAND2x1, NOR2x1                     ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
AND2x2, OR2x2, XOR2x1               ``and2``, ``or2``, ``xor2``
INVx2, BUFx2                        ``inv0``, ``inv1``, ``buf0``, ``buf1``
TIELOx1, TIEHIx1 (TAP groups)       ``tielo0``, ``tielo1``, ``tiehi``
==================================  ===================================================

14.3 Placement
--------------

The layout holds 31 groups, 562 cells with their ties, which is 1.1% of the
51,708 placed standard cells of release 1.1 (taps, fill and decap aside). Two thirds of the groups (21)
lie on a regular grid, for a change anywhere in the logic, and one third
(10) beside the control units, where a change is most likely.

The grid has 7 x 3 points over the core, and each grid group is packed into
the free sites nearest its point. On the 233.4 x 115.6 um core the pitch is
33.3 x 38.5 um, so no place in the core is more than 25.5 um from a grid
point. A group may therefore lie up to 14.5 um from its point, beside a bank
or a bus stage region, and every placed standard cell still has a group
within 40 um. This distance is measured to the group's place, the mean of
its cells' centres.

The control units are below. eco/spares/units.txt names each by its
registers, and leaves out the data words (output entries, rounded data,
sample copies, load words and held weights).

=========================  ==============================================================
Unit                       Registers
=========================  ==============================================================
Ring node                  every register of ``u_ring_node``
TAP                        every register of ``u_tap_ctrl``
BIST controller            every register of ``u_mbist_ctrl``
Rounding control           ``fill``, ``read_ptr``, ``write_ptr``, ``round_valid``,
                           ``round_first``, ``shift_q`` and ``fullscale`` of ``u_out_round``
Sample staging control     ``copy_load``, ``copy_wait``, ``count_k``, ``credit``, ``overflow``,
                           ``ready_q``, ``resync``, ``seq_*`` and ``since`` of ``u_smp_stage``
Set swap and load control  ``active_set``, ``set_valid``, ``load_count``, ``load_error``,
                           ``ready_q``, ``write_index``, ``write_set`` and ``write_valid`` of
                           ``u_coef_mem``
=========================  ==============================================================

Every register of these units must have at least two spare flops and eight
spare gates within 20 um, centre to centre. The spare gates are the 14
spares of a group that are neither flops nor ties. A TAP register needs two
DFFASRHQNx1 flops, and a TAP group holds one, so every TAP register needs
two TAP groups within 20 um. The stage finds the registers of each unit by
database queries and places the control groups in three passes, each at a
register's place. TAP groups come first, each where it gives reset flops
to the most TAP registers still short of them. Every other unit then gets
one group at its middle register, the one nearest to all the others. Last,
groups go where they serve the most registers still short of flops or
gates, until none is short. The stage plans for a reach of 19 um, so that
the 20 um rule holds with margin. No place is typed in.

Groups take free sites only. The rows stop a halo away from every macro,
and the bus stage regions (``dlb_west`` and ``dlb_east``) are left out, so
no group lies over a macro, a halo or a bus stage. The cells of a group are
packed into the free sites of the rows nearest its point, so a group spans
a few rows.

The reach of the groups in the final layout is below, as ``make
spares-inventory`` reported it (runs/spares_eco.rst). Each count of a unit
is the fewest spares of that kind within 20 um of any one of its registers.

=======================================================  ===========  ==========
Figure                                                   Limit        Measured
=======================================================  ===========  ==========
Worst distance from a placed standard cell to a group    <= 40 um     25.2 um
Ring node, spare flops                                   >= 2         4
Ring node, spare gates                                   >= 8         27
TAP, reset-capable spare flops                           >= 2         2
TAP, spare gates                                         >= 8         44
BIST controller, spare flops                             >= 2         2
BIST controller, spare gates                             >= 8         14
Rounding control, spare flops                            >= 2         4
Rounding control, spare gates                            >= 8         28
Sample staging control, spare flops                      >= 2         6
Sample staging control, spare gates                      >= 8         38
Set swap and load control, spare flops                   >= 2         2
Set swap and load control, spare gates                   >= 8         14
=======================================================  ===========  ==========

14.4 Method
-----------

The start is release 1.1's hold-repaired routed database (stage
``6_3_hold`` of build/chives_dbf_fullscale), before fill, so that no filler
stands where the spares go. flow/chives_dbf/spares.tcl is sourced by the
change script flow/chives_dbf/eco.tcl, unchanged since release 1.1, between
the start and the end of an incremental global route. The steps are below.

======================  ===================================================================
Step                    Action
======================  ===================================================================
Groups                  spares.tcl creates the groups by odb queries, at the grid points
                        and at the points of the greedy cover of section 14.3.
Placement               The cells of each group are packed into the free sites nearest
                        its point, with every released cell locked.
Ties                    Each spare input joins its group's tie net of its idle level, and
                        every spare, tie cell and tie net is marked ``dont_touch``.
Routing                 The tie nets are routed incrementally, globally and then in
                        detail (``make spares-route``).
Hold                    Release 1.1's hold stage runs again, unchanged, over every
                        endpoint (``make spares-hold``).
Fill, GDS and views     As in release 1.1 (``make spares-fill``, ``make spares-gds``,
                        ``make spares-views``). The filled database,
                        build/chives_dbf_spares/7_1_fill.odb, is kept as the start of a
                        later metal-only change.
======================  ===================================================================

Release 1.1's worst hold path at FF has +11.3 ps against the hold stage's
10 ps margin, so a small move of a released wire near it can make the stage
add a buffer. Any buffer that it adds is listed with its path in the run
record of release 1.2. No released cell is moved, resized or removed.

The checks of release 1.2 are below.

==============================  ================================================================
Target                          Check
==============================  ================================================================
``make spares-inventory``       Writes the inventory of the groups from the final layout and
                                fails on a reach short of section 14.3, an input off its idle
                                level, a connected output, a spare on a clock or scan net, a
                                kind on the don't-use list, or a mix other than section 14.1.
``make test-spares-inventory``  Feeds the inventory check bad copies of the final layout.
``make check-spares-db``        Fails when a spare, a tie cell or a tie net of the final
                                database lacks ``dont_touch``, which the DEF does not hold.
``make spares-checks``          Scan shift through every chain, control outputs known after
                                reset, the targets and the step memory reads, on the final
                                layout.
``make spares-equivalence``     Final netlist against release 1.1's patched RTL, with
                                ``scan_en`` at 0.
``make spares-chip``            The chip-level session on the release 1.2 views.
``make spares-picture``         Picture of the groups on the layout.
==============================  ================================================================

Release 1.2 has its own sign-off configuration,
signoff/chives_dbf_spares.toml, with the same locked limits. Its function
and testbench are release 1.1's, so it names release 1.1's patched RTL and
resynthesized netlist. Its frozen table starts from release 1.1's
``6_3_hold`` database and keeps the ports, pins, pin order, outline,
placement, logic and clock tree, with the spares and ties as the exception.
It keeps ``logic`` rather than ``netlist`` because the hold stage may add a
buffer on a released net. Its goals, set before the layout run, bound the
cells added to the planned spares and ties with an allowance of hold
buffers, and the nets rerouted to the tie nets and the neighbours that the
router moves.

14.5 Use in a metal-only change
-------------------------------

Once the chip freezes the base layers, a change is made in the metal and via
layers only, with the spares in place. It starts from
build/chives_dbf_spares/7_1_fill.odb, whose filler and decap are frozen too.
The patched RTL is synthesized and its changed points found as in section
13.1, and the synthesized patch is mapped by function onto the free spare
kinds nearest its place. ``eco/spares/inventory.py nearest``, given the
final DEF and the cell LEFs, lists the free spares nearest a cell
(``--cell NAME``) or a point (``--point X Y``). Each spare is used as below.

======================  ===================================================================
Item                    Rule
======================  ===================================================================
Ties and marks          The tie net is cut at each spare pin that the change connects,
                        and ``dont_touch`` is taken off each spare used. Unused spares
                        keep both.
Clock                   A spare flop's CLK joins the nearest leaf buffer of its clock,
                        an ungated leaf unless the function needs the gated clock.
Scan                    A ``core_clk`` or ``ring_clk`` spare flop is stitched into the
                        chain of its clock that passes nearest, by rewiring its SI and SE
                        and the next flop's SI. SDFHx1 has only QN, so the chain inverts
                        at the spare as at every scan flop.
TAP register            A TAP register is made from a DFFASRHQNx1, with SETN (set) or
                        RESETN (clear) moved from the tie-high to ``tap_trst_n``. It stays
                        off the chains.
Hold                    Hold is checked over every endpoint against the routed hold
                        stage's margin. No cell can be added, so a hold fix uses a spare
                        BUFx2 in place of the stage's new buffer.
Sign-off                The change has its own sign-off configuration, with a frozen
                        table on release 1.2's layout, and rebuilds the views and the
                        inventory.
======================  ===================================================================


15 Release 1.3 metal change
===========================

Release 1.3 makes the function changes of sections 5.3 and 5.4 marked
release 1.3 with release 1.2's spare cells and new wiring only, since the
slice's base layers are fixed with the chip's from release 1.2. Every cell
of release 1.2, spares, ties and fill included, keeps its master, place
and orientation, and M5 to M9 with V4 to V9 stay as they are, so that only
masks of M1 to M4 and V1 to V3 are remade. Releases 1.0 to 1.2 still build
unchanged, and ``make signoff`` builds and signs off all four in turn.

15.1 Patch list
---------------

The change is given as a patch list, eco/overflow/patch_list.txt, written
from release 1.2's netlist and the patched RTL with the inventory's lister
of the free spares nearest the changed logic (section 14.5). Its lines are
below, with ``#`` starting a comment.

=======================================  ====================================================
Line                                     Meaning
=======================================  ====================================================
``spare NAME PIN=NET ...``               a free spare of release 1.2 and the nets on the pins
                                         that the change uses, its output included; a pin
                                         left out stays on its tie net
``move INSTANCE PIN OLD NEW``            a released pin that leaves net OLD for net NEW
``tap NET LAYER X Y``                    the released wire of NET on LAYER through (X, Y) um,
                                         from which the new branch of NET starts
=======================================  ====================================================

A net that release 1.2 lacks is new and is driven by a spare. A released
gate that no longer drives anything stays in place with its inputs as they
were. The patch must be proven by equivalence of the final netlist with the
patched RTL and with its resynthesized netlist. The changed nets of a patch
list are its new nets, the released nets that it names and the tie nets
whose spare inputs it uses. Their count bounds the nets-rerouted goal, so no
neighbour may move.

15.2 Method
-----------

The stage starts from release 1.2's filled database. It applies the patch
list by odb queries, clearing ``dont_touch`` on each used spare and on each
tie net that loses a pin, and setting it again on the tie nets afterwards.
A changed net keeps its released wiring. Only the branch to a pin that
leaves it is cut, from the pin inward to the first junction, staying pin or
V4 via, and a branch to a pin that joins it is routed on M2 to M4 from its
``tap`` wire. Every other net, and the rest of each changed net, is held as
special wiring in a scratch session from the DEF, and the new branches are
spliced into release 1.2's DEF. A connection that cannot be routed so takes
another free spare or another tap, and the patch list and goals are revised
before the next run. A setup, hold, slew or antenna miss on a changed path
is mended in metal, by another spare, an inverter pair, another tap or a
jumper within M1 to M4, never by an added cell.

15.3 Checks
-----------

The sign-off configuration signoff/chives_dbf_overflow.toml keeps ports,
pins, pin order, outline, base layers and clock tree of release 1.2's layout
and holds M5 to M9 and V4 to V9, with no exception. Its goals hold cells
added, removed, resized and moved to 0 and nets rerouted to the patch list's
count. ``make check-overflow-wires`` fails unless exactly the patch list's
nets differ from release 1.2's DEF, every held shape of them stays, and
every new one lies on M1 to M4. Release 1.3's inventory accepts exactly the
patch list's connections and counts reach over free spares only, and a
unit below the reach rule of section 14.3 is listed. The list of GDS layers
that differ from release 1.2's GDS, from a layer XOR, goes with the
hand-off as the masks to be remade, and the DRC draws together check every
window that holds a changed wire or a used spare.


16 Release 2.0, the 1.125 GHz grade
===================================

Release 2.0 is a new base-layer revision of the slice with release 1.3's
function and IDCODE (``0x1DB40001``), closed with ``core_clk`` at 888 ps
(1.125 GHz, rounded down) in func and mbist. It takes release 1.3's slot:
the 235.6 x 117.8 um outline, the same ports with release 1.3's pin shapes
and order, and the same bumps, so that chip integration swaps only the
views. Releases 1.0 to 1.3 stay the 1.0625 GHz grade and build as they
were. Every other rule of this specification holds at the new clock.

16.1 Constraints
----------------

The grade's limits are in signoff/chives_dbf_1125.limits.toml and its mode
files are constraints/func_1125.sdc, mbist_1125.sdc, shift_1125.sdc and
flow_1125.sdc, which source constraints/common.sdc as release 1.0's do. The
differences from section 8 are below.

=====================================  ================  ================
Item                                   Release 1.3       Release 2.0
=====================================  ================  ================
``core_clk``, func and mbist           941 ps            888 ps
``core_clk`` in shift                  10 ns             10 ns
Crossing bound, every mode             941 ps            888 ps
Core reset bound, func and mbist       941 ps            888 ps
Core reset bound, shift                10 ns             10 ns
Stream port budgets                    section 8.3       section 8.3
SRAM power for the drop analysis       3 and 1 mW        3.18 and 1.06 mW
Subcarrier rate                        132.8 M/s         140.8 M/s
=====================================  ================  ================

Each mode file sets ``func_period``, the grade's functional core period,
which bounds every crossing, and ``core_reset_bound``, so that no bound
holds 941 as a number. The stream budgets stay the chip's figures in ps,
since the logic across each port is the chip's own, so each stream port
keeps 888 ps less its budget and 28 ps of uncertainty for its side. The
core reset keeps the shift period as its bound in shift, because its paths
end at output ports whose shift budget is 4.5 ns, and 888 ps there would
fail them by 4 ns. The ring and TAP budgets stay 45% of their periods. The
latency (``SLOTS`` + 9 = 17 cycles), the interval (8 cycles) and the BIST
run (2,566 edges) are those of section 4.4 and 6.4, since the RTL is
unchanged.

16.2 Implementation
-------------------

Release 1.3's patched RTL is synthesized at 888 ps with the LVT, RVT and
SLVT flavours, and laid out by release 1.0's stages with release 1.0's
floorplan: the banks at the north and south edges, the channel, the bus
stage regions, the step memories and the grid. The pins are not placed
anew. The floorplan reads release 1.3's pin shapes from
grade_1125/slot_pins.txt, which scripts/slot_pins.py writes from release
1.3's filled DEF, and ``make check-g2-pins`` compares the two. Release 1.2's
spare stage (section 14) adds the spare groups to the hold-repaired routed
layout, the routed hold stage runs again, and fill and GDS follow.

The 52% utilization of section 9 sized the slot at release 1.0's RTL
freeze. Release 2.0 reports its utilization against it and against release
1.3's 52.4%, and its checks take bands of their own, a point either side of
its first run's figures for the floorplan check and half a point either
side for the targets check, as release 1.0's did around 52%.

=================================  =================  =================
Check                              Release 1.0        Release 2.0
=================================  =================  =================
Floorplan, after global placement  48.8 to 50.8%      49.3 to 51.3%
Floorplan, filled layout           51.0 to 53.0%      51.8 to 53.8%
Targets, filled layout             51.5 to 52.5%      52.3 to 53.3%
=================================  =================  =================

16.3 Build and checks
---------------------

The targets of release 2.0 are below. ``make g2-STEP`` runs release 1.0's
target STEP in build/chives_dbf_1125 with the grade's constraints,
settings and pin table.

==============================  ================================================================
Target                          Does
==============================  ================================================================
``make g2-gds``                 Synthesis at 888 ps, layout, spares, hold, fill and GDS.
``make g2-classes-STAGE``       Worst path of each path class on a stage, setup at SS and
                                hold at FF.
``make g2-early``               Early sign-off of the placed layout.
``make g2-check-floorplan``     Floorplan check with the grade's bands, and its bad
                                floorplans (``g2-test-check-floorplan``).
``make g2-checks``              Scan shift, reset-known, targets with the grade's band,
                                step reads at 888 ps with ``test=overflow``, and
                                clock-pin slew in every mode at SS, TT and FF.
``make g2-final-equivalence``   Final netlist against release 2.0's RTL, ``scan_en`` at 0.
``make g2-inventory``           Spare inventory and reach check, with
                                ``check-g2-inventory-file``, ``test-g2-inventory``,
                                ``check-g2-spares-db`` and ``test-g2-spares-db``.
``make g2-views``               Hand-off views and the view check at 888 ps.
``make g2-chip``                Chip-level session on the views at 888 ps.
``make g2-drop``                Drop of both rails at 1.25 times release 2.0's power.
``make test-g2-bench-align``    The bench correction's period sweep, probe and bad cases
                                (section 16.4), on eight cores; not part of CI.
``make signoff-1125``           Layout, sign-off run and every check above, with release 1.3's
                                bench summed before the build (``g2-bench-sums``) and
                                compared after it (``check-g2-bench-sums``).
==============================  ================================================================

The reset-known run uses its own bench, which clocks the core at 941 ps.
The run is zero-delay and judges only unknown outputs after each reset, so
the period does not enter it.

16.4 Bench
----------

Release 2.0's testbench is release 1.3's patched bench with one patch of
its own, grade_1125/tb.patch, applied to a copy in
build/chives_dbf_1125/src/tb. Release 2.0's design file, sign-off and own
checks read that copy, and release 1.3's copy is only read. The patch
changes how the set-against-clear trials of ``test=overflow`` and
``test=fullscale`` align a CLEAR with the core clock, and nothing else:
every expectation of the trials is release 1.3's.

Release 1.3's bench placed its CLEAR frame so that byte 2 was sampled in a
window of 0.42 to 0.55 of the core period, and counted offsets from the
core edge at the frame's aligning ring edge. The CLEAR crosses into the
core domain later: the write takes the ring edge after byte 2, and the
configuration crossing launches it on the next edge of its handshake,
which launches on every third ring edge, 55 ns after the aligning edge
when byte 2's ring edge has residue 0. The CLEAR acts on the fourth core
edge after the launch. At 941 ps the window kept every launch clear of a
core edge, but at 888 ps it admitted launches on both sides of one, so the
CLEAR acted one edge later in the final trial than in the search, and the
bench failed the unchanged RTL (runs/release_2_0.rst, section 3).

The patched trials take as their reference the last core edge before the
launch, computed from the launch time, the time of the last core edge and
the period in whole picoseconds, and use only launches at least 50 ps
from a core edge. At a tie the order of the launch and the core edge is
the simulator's event order, which a netlist's clock buffers can change,
and the 100 ps of each period that the guard band takes leaves launches at
every period from 0.85 to 1.0 ns. An alignment that finds no such launch in 2,000 fails with its
reason. The CLEAR then acts at offset 4 at every period. Before the final
trial of each test, load-error-only trials at the CLEAR's edge and the
edge before it run on one launch phase, which the final trial then takes.
A CLEAR that acts at another edge fails as ``misalignment``; a flag whose
clear beats its set on the CLEAR's own edge fails as ``set against clear
fault``.

``make test-g2-bench-align`` runs both tests with a probe of the crossing
at 20 periods from 0.85 to 1.0 ns, release 1.3's bench at 0.888 and
0.941 ns, two RTL copies in which a flag's clear is placed before its set,
and a bench whose reference is byte 2's ring edge, each of which must fail
with its own message (tests/cases/bench_align/run.sh).


17 Release 3.0, the three-lane part
===================================

Release 3.0 is a cost-reduced part of the slice with ``LANES = 3``. It has
release 1.3's function, timed with ``core_clk`` at 941 ps, and takes one
subcarrier every 11 cycles, 96.6 M/s against the 92 M/s that a carrier
needs. It has one lane and one step memory fewer than the four-lane part,
11 SRAM macros and an outline of its own at 52% utilization. Its level,
sign-off configuration and limits are named ``chives_dbf_3lane``. The top
module stays ``chives_dbf``, with the clocks, resets, modes, port names and
widths of release 1.3. Releases 1.0 to 2.0 build as they were. The rules
of sections 1 to 12 hold for the part, with release 1.2's spare groups
(section 14) and release 2.0's bench (section 16.4). Where an earlier
section gives a figure at four lanes, the part's figure is the one in this
section.
The part is signed off as release 3.0 at commit 00984db, with its die
area of 24,998 um2 as a goal of its limits (at most 25,050 um2). Its runs
are recorded in runs/release_3_0.rst.

The part's main figures are below, beside those of release 1.3, whose
function it takes.

=====================================  ==============================  ==============================
Figure                                 Release 1.3                     Release 3.0
=====================================  ==============================  ==============================
``LANES``, ``SLOTS``                   4, 8                            3, 11
Subcarrier rate at 941 ps              132.8 M/s                       96.6 M/s
Latency, limit                         17, 18 cycles                   20, 21 cycles
SRAM macros                            8 x 256x64, 4 x 64x28           8 x 256x64, 3 x 64x28
Macro area                             5,969 um2                       5,881 um2
MBIST_STATUS                           14 bits (2 + 8 + 4)             13 bits (2 + 8 + 3)
IDCODE                                 ``0x1DB40001``                  ``0x0DB30001``
Die                                    235.6 x 117.8 um (27,754 um2)   223.6 x 111.8 um (24,998 um2)
Supply bumps                           10                              8
SRAM power for the drop analysis       28 mW (8 x 3 + 4 x 1)           27 mW (8 x 3 + 3 x 1)
Cell ceiling of the limits             106,000                         94,000
=====================================  ==============================  ==============================

The part's rate and latency are those of the sign-off's lock, design and
bench checks at a4cc572, which passed all 17 bench items in twelve runs at
941 ps with ``bench_subcarrier_cycles`` 11 and ``bench_latency_cycles`` 20.
The macro areas follow from the kit's LEF. The cell ceiling is twice the
part's estimate of 47,000 placed cells, by release 1.0's rule.

17.1 Sources
------------

The part's RTL and bench are copies of release 1.3's patched RTL and bench,
from build/chives_dbf_overflow/src, with release 2.0's bench patch and the
part's two patches applied without fuzz in build/chives_dbf_3lane/src
(``make p3-src``). All the patches, in the order applied, are below.

==================================  ===========  ==========================================================
Patch                               Source       Change
==================================  ===========  ==========================================================
eco/fullscale/rtl.patch, tb.patch   RTL, bench   Release 1.1, the full-scale flags (section 5.5)
eco/overflow/rtl.patch, tb.patch    RTL, bench   Release 1.3, the overflow beat and IDCODE ``0x1DB40001``
                                                 (section 5.3)
grade_1125/tb.patch                 bench        Release 2.0, the alignment of the set-against-clear
                                                 trials on the CLEAR's launch (section 16.4)
part_3lane/rtl.patch                RTL          ``LANES = 3`` in ``chives_pkg``, IDCODE ``0x0DB30001``
part_3lane/tb.patch                 bench        The IDCODE that the TAP must capture
==================================  ===========  ==========================================================

``LANES = 3`` gives ``SLOTS = 11`` and ``NMEM = 11``, eight banks and three
step memories. The part number ``0xDB30`` (version 0) tells test software
that MBIST_STATUS is 13 bits wide (*Chives-DBF Interface*, section 5.1).
Nothing else in the RTL changes. The bench takes ``LANES``, ``SLOTS``,
``NMEM`` and the MBIST_STATUS width from ``chives_pkg``, so only its IDCODE
changes. The model, its release 1.3 patch and the vectors are used as they
are, because the vectors do not depend on ``LANES`` (section 12). The values
of the own checks that held at four lanes only are listed in
part_3lane/LITERALS.rst, with what the part uses in their place.

Synthesis at 941 ps gives 34,040 cells, 11 of them macros, and 8,050
registers, with 10,953.8 um2 of area including the macros (``make
p3-synth`` on the sources of a4cc572). The lane study estimated 35,203 cells
at three lanes (runs/synthesis_lanes.rst), 3.3% more.

17.2 Outline
------------

The outline is a 2:1 rectangle whose core holds the placed standard cells
(taps and spare groups included, fill excluded) and the macros at 52%
utilization, as in section 9. It was derived from the cell area of the
layout passes below.

===================  ==================  =============
Die                  Cell area           Utilization
===================  ==================  =============
222 x 111 um         6,721.2 um2         52.69%
223.4 x 111.7 um     6,754.1 um2         52.23%
223.7 x 111.85 um    6,715.0 um2         51.88%
223.6 x 111.8 um     6,673 um2           51.7%
223.6 x 111.8 um     6,744 um2           52.0%
===================  ==================  =============

The first pass, at the planned 222 x 111 um, held 46,028 placed cells and
5,881.3 um2 of macros in a core of 23,920 um2. At 52% that area needs a
core of 24,235 um2, a die of 223.4 x 111.7 um. 52% of the area of the
pass at that die gave 223.7 x 111.85 um (1f9c359). The bump file and the
targets check give the die to a tenth of a micron, so the die is set on the
0.1 um grid at 223.6 x 111.8 um (0d0b69d). It has the same 406 rows and a
core of 221.40 x 109.62 um (24,270 um2). Its pass at 0d0b69d fills 51.7%,
and the pass at a7443ca, whose only change is the length of the M6 bus
pins, 52.0%. The cell area moves by about 1% between passes on one die, so
the band of the targets check holds the outline.

The bus pins are a second bound on the outline. Release 1.0's rule keeps
the west and east pins in the channel clear of the step memories, on M4
and M6 with every second track free. At 222 x 111 um that span is 13.81 um
and gives 144 M4 and 108 M6 places, 252 in all, while each bus side needs
257 pins, so the pin placer would stop. With every place used the rule
needs a die height of 111.26 um (222.5 x 111.26 um), and at 80% of the
places 115.0 um (230 x 115 um, 26,450 um2), which is about 49%
utilization. At 223.6 x 111.8 um the span is 14.62 um with 153 M4 and 114
M6 places, 267 in all, of which 257 pins would use 96%. Utilization
therefore sets the die. The M6 bus pins also run over the bank rows
(section 17.3), which keeps the pin density at 80% without a larger die,
so the part has no miss against 52%.

17.3 Floorplan
--------------

Release 1.0's floorplan rules of section 9 hold with the changes below,
which are made in the part's own floorplan script, floorplan check and
layout values (part_3lane/floorplan.tcl, check_floorplan.tcl and
settings.tcl). Release 1.0's script and check place and test the step
memory of lane ``l`` in column ``l``, and they stay unchanged so that
releases 1.0 to 2.0 rebuild byte-identical.

The set 0 banks stand flush with the north core edge and the set 1 banks
flush with the south core edge, one pair in each of four beam columns in
beam order from the west. Columns 0 and 3 stand flush with the west and
east core edges, and columns 1 and 2 on the site grid so that the three
lane regions between the columns are equal, about 51 um each. Every bank
has its pins on the LEF's x = 0 edge and faces a lane region, with the
orientations below.

======  ==========  ==============  ==============  ==========================
Column  Beam        Set 0 (north)   Set 1 (south)   Pins face
======  ==========  ==============  ==============  ==========================
0       0           MY              R180            east, the west region
1       1           MY              R180            east, the centre region
2       2           R0              MX              west, the centre region
3       3           R0              MX              west, the east region
======  ==========  ==============  ==============  ==========================

At three lanes every lane serves every beam over a subcarrier, so a lane
is tied to no column. Lane ``l`` works in region ``l`` (west, centre and
east), and its step memory stands under the set 0 bank nearest that region,
turned as that bank, so that its pins face the region. For the centre lane
columns 1 and 2 are equally near, and column 1 keeps lanes 0 and 1 in
release 1.0's columns, so that only lane 2 moves. The map is
``lane_columns`` in the part's layout values, and is below.

======  ==========  =====================  ===========================
Lane    Region      Step memory under      Orientation
======  ==========  =====================  ===========================
0       west        ``u_ckpt_b0_s0``       MY, pins east
1       centre      ``u_ckpt_b1_s0``       MY, pins east
2       east        ``u_ckpt_b3_s0``       R0, pins west
======  ==========  =====================  ===========================

The lane logic is placed freely, as release 1.0 placed it. A trial with a
full-height exclusive region for each lane left no rows for the other
logic, and the placer stopped. After global placement the registers of
lane 0 centre at about x = 78 um, those of lane 1 at about 82 um and those
of lane 2 at about 175 um, so lanes 0 and 1 share the west and centre
regions, as they shared the west half at four lanes. Sample staging sits at
the north centre, the beam tree in the channel near the centre, output
rounding at the south centre, and the bus stages in release 1.0's two
16 um regions at the channel's ends.

The pins keep release 1.3's sides and, along every edge, release 1.3's
order, read from grade_1125/slot_pins.txt, at new positions on the shorter
edges. The west and east edges hold 257 bus pins each. M4 pins take every
second track of the channel clear of the step memories, and M6 pins every
second track there and over the bank rows, whose obstructions end at M4.
Both are thinned evenly to 80% of their places. The floorplan widens the M6
stretch over the bank rows in steps of 0.128 um until the pins fit, which
gives 122 M4 and 135 M6 pins on each side, with the M6 stretch reaching
3.6 um into the bank rows. North and south pins take every second M5 track
off the bank stretches. A run of pins that stood together in release 1.3
keeps its spacing, centred at its place relative to the die, and closes up
only where its stretch is short.

The spare stage places release 1.2's groups by the rules of section 14.
The part's inventory, part_3lane/inventory.tsv, holds 35 groups, and the
final layout at a7443ca has 637 spare and tie cells.

17.4 Channel
------------

The channel clear of the step memories runs from y = 43.08 to 61.70 um.
Its 18.62 um hold 517 M2, 387 M4 and 290 M6 tracks, where release 1.0's
outline had 511 M4 and 383 M6 tracks over 24.56 um. At release 1.0's
busiest cut (x = 170 um) 48.3% of M4 and 64.8% of M6 were in use, 495 of
894 tracks. With the bus keeping its 257 tracks and the straps scaling with
the die, the same use would reach about 66% of M4 and M6 together in the
part, and about 76% of M6 alone, beyond the 75% that the router leaves
after its 0.25 adjustment.

The channel keeps release 1.0's M6 strap pitch of 4.32 um, which puts 36
strap tracks in it, and the bus takes M6 over the banks as well (section
17.3). Both were set before the first placement. The global route's track
use at the cuts, below, stayed under 75% on every layer, so the drop margin
was not spent on thinning the M6 straps. That margin is 1.22% of the supply
at 1.25 times against 3%, scaled from release 1.3's sign-off at 332bbe6.

The track use at release 1.0's four cuts, scaled to the part's die, is
below in percent, from ``make p3-channel`` on the layout of a7443ca.
The global route figures are read from the route guides and the routed
figures from the wires of the filled layout, both by scripts/channel_usage.py
with the 36 M6 strap tracks and the M2 rail tracks counted.

============================  ========  ========  ========  ========
Cut at x                      9.5 um    66.5 um   161.4 um  218.4 um
============================  ========  ========  ========  ========
Global route, M2              35.0      52.0      47.0      20.9
Global route, M4              57.1      58.4      56.8      36.2
Global route, M6              57.9      64.5      62.8      39.0
Routed, M2                    25.0      43.1      33.3      12.6
Routed, M4                    56.3      56.3      50.4      29.2
Routed, M6                    54.5      71.4      70.0      50.3
============================  ========  ========  ========  ========

Global routing left no gcell edge short of tracks. It put 272 tracks over
the derated capacity on 211 gcell edges (106 gcells), all but a few at the
inner edges of the bus stage regions (x = 16 and 206 um), where release
1.0 had 171 tracks over on 140 edges.

17.5 Bumps and grid
-------------------

The die is narrower than 235 um, so the bumps of section 11.1 stand in four
columns, at x = 25, 75, 125 and 175 um, and two rows, at y = 25 and 75 um.
The part has 8 bumps, four VDD and four VSS, which are below.

=========  =========  =========  =========  =========
y \\ x     25 um      75 um      125 um     175 um
=========  =========  =========  =========  =========
75 um      VSS        VDD        VSS        VDD
25 um      VDD        VSS        VDD        VSS
=========  =========  =========  =========  =========

The pad at x = 175 um reaches 185 um, inside the die. The east bus stage
stands farthest from a bump column, so the drop maps are read there. The
grid keeps release 1.0's layers, widths, pitches and via stacks. Its
straps, vias and bumps as built, and the current of each bump, are listed
in *Chives-DBF three-lane part power grid* (doc/power_grid_3lane.rst),
which ``make p3-bumps`` and ``make p3-drop`` write. The drop analysis
counts 27 mW of SRAM power, 3 mW for each bank and 1 mW for each step
memory.

17.6 Build and checks
---------------------

The part builds in build/chives_dbf_3lane. ``make p3-STEP`` runs release
1.0's layout target STEP there with the part's RTL, layout values,
floorplan script and check, pin table and bump file (part_3lane/part.mk),
and part_3lane/checks.mk holds the own checks. The targets are below.

=============================  ===================================================================
Target                         Does
=============================  ===================================================================
``make p3-src``                Sources and bench of section 17.1.
``make p3-gds``                Synthesis at 941 ps, layout, spares, hold, fill and GDS.
``make p3-check-floorplan``    The part's floorplan check, and its eight bad floorplans
                               (``p3-test-check-floorplan``).
``make check-p3-part``         Fails unless the build's package sets ``LANES = 3``, the
                               synthesized netlist holds exactly 8 banks and 3 step memories,
                               and its cell count lies within 20% of the lane study's 35,203
                               and equals the synthesis log's. ``make test-check-p3-part``
                               feeds it 12 bad inputs, release 1.3's four-lane package and
                               netlist among them.
``make p3-checks``             ``check-p3-part``, then scan shift through the nine chains, the
                               reset-known run with a bench copy that shifts the 13-bit
                               MBIST_STATUS (part_3lane/checks.patch), step reads at three
                               lanes, clock-pin slew, and targets with the 51.5 to 52.5% band
                               and the SLVT share, each with its bad cases.
``make p3-inventory``          Spare inventory and reach check, with
                               ``check-p3-inventory-file``, ``test-p3-inventory``,
                               ``check-p3-spares-db`` and ``test-p3-spares-db``.
``make p3-final-equivalence``  Final netlist against the part's patched RTL, ``scan_en`` at 0,
                               which covers the IDCODE's capture value.
``make p3-views``              Hand-off views in build/chives_dbf_3lane/views and the view
                               check.
``make p3-chip``               Chip-level session on the views at 941 ps.
``make p3-drop``               Drop of both rails at 1.25 times the part's own workload power,
                               with the maps runs/drop_vdd_125_3lane.png and
                               runs/drop_vss_125_3lane.png, read out at the east bus stage.
``make p3-channel``            Track use at the four cuts of section 17.4.
``make p3-early``              Early sign-off of the placed layout.
=============================  ===================================================================

The sign-off lets synthesized cells reach 1.5 times the cell ceiling of
94,000, which a four- or six-lane netlist would also meet, so
``check-p3-part`` holds the build to three lanes.

The floorplan check fails on an outline other than 2:1, a utilization
outside 48.2 to 50.2% after global placement or 50.9 to 52.9% on the filled
layout, a bank off its edge or column, turned or facing away from its lane
region, lane regions that differ by more than two sites, a step memory off
the column that ``lane_columns`` gives or turned unlike its bank, sample
staging outside the north half of the centre third, the beam tree or output
rounding outside the south half of the centre third, a bus stage outside
its region, a row or placed cell in a macro keep-out, a port off its edge or
off M2 to M7, a pin shape outside the die or short of its edge, pins out of
release 1.3's order, a signal wire on M8 or M9, and a broken scan chain. Each of its bad floorplans, below, must fail with
its own message (part_3lane/cases/cases.txt).

=================  ================================================================
Bad floorplan      Fault
=================  ================================================================
step_moved         Lane 1's step memory under the set 0 bank of column 2
bank_turned        Bank ``u_ckpt_b1_s0`` turned to R0, with its pins facing west
bus_pin_east       ``dlb_in_data[5]`` moved to the east edge
pin_outside        ``dlb_out_data[9]`` moved 1 nm past the east edge
pins_swapped       ``smp_data[0]`` and ``smp_data[1]`` swapped on the north edge
staging_moved      Sample staging moved 60 um east, out of the centre third
outline_tall       An outline other than 2:1 (release 1.0's case)
chain_broken       Scan chain 3 broken (release 1.0's case)
=================  ================================================================



18 Release 4.0, the power-recovered grade
=========================================

Release 4.0 is a new base-layer revision of the slice with release 1.3's
function, ports and IDCODE (``0x1DB40001``) at 941 ps, in release 1.3's
slot: the 235.6 x 117.8 um outline, release 1.3's pin shapes and order and
the same bumps. Its limits (signoff/chives_dbf_lowpower.limits.toml) are
release 1.0's with the slot's die area of at most 27,760 um2 and a
peak-workload power of at most 56.0 mW, against release 1.3's 61.33 mW.
Every other rule of this specification holds, with the changes below.

18.1 RTL
--------

lowpower/rtl.patch, applied after release 1.1's and 1.3's patches,
changes two units. Every port of both behaves as in release 1.3, cycle for
cycle.

- MAC lane: each beam's accumulators (``acc_i`` and ``acc_q``, 56 bits)
  are clocked through a ``clk_gate`` of their own, whose enable is
  ``prod_valid & (beam_clear | beam_add)`` for that beam. On the valid
  slots that neither clear nor add to a beam, release 1.3 loaded the
  beam's own value plus zero, so every value is as before. The gate's
  test enable is ``scan_en``, as for every clock gate (section 6). The
  accumulators are packed arrays, since each beam's word is written by a
  process of its own.
- MAC and rotation lanes: the operand copies (``mul_xi_copy``,
  ``mul_xq_copy``, ``mul_wi_copy``, ``mul_wq_copy``, ``op_weight_copy``,
  ``op_step_copy``), which held the same value as the register that each
  copied, are gone; each operand register feeds all its multipliers, and
  the layout buffers the loads. The scan chains are 448 flops shorter.

Each changed unit is proved against release 1.3's RTL of that unit for
each lane by ``make lp-unit-equivalence``: register by register, with the
clock gates as enables, after each RTL is proved equal to its netlist,
where release 1.3's copies merge with the registers that they copy.

18.2 Layout
-----------

The layout stages are release 2.0's at 941 ps with release 1.0's
constraints. lowpower/settings.tcl lets hold repair behind the tree use the
kit's delay cells (HB1xp67 to HB4xp67), builds the tree with sink clusters
of up to 40 registers within 50 um, and has placement and repair price
the power of the bench's workload, from a VCD of its port traffic on
release 4.0's RTL (``FLOW_POWER_VCD``), at 1% of power against 1% of area.
The floorplan check's bands are 47.9 to 49.9% after global placement and
49.8 to 51.8% on the filled layout, and the targets check's 50.3 to
51.3%, fixed from the layout on which these measures stand.

18.3 Power
----------

The power of a stage on the workload, over the span of section 11.3, is
read with the router's report (``make lp-power-STAGE``), and the sign-off's
power folder is split by
class and by unit by scripts/power_breakdown.py (``make lp-breakdown``),
whose classes add up to ``power_mw``. The base, measures and figures are
in runs/release_4_0.rst.
