==========================================
Chives-DBF Receive Beam Combiner Slice
==========================================

-----------------------
Interface
-----------------------

1 Description
=============

This document gives what is seen at every port and register of
``chives_dbf``, fully enough to build a testbench from. The function, the
arithmetic and the sizes are in *Chives-DBF Specification* (doc/spec.rst),
which this document cites by section. A beat "moves" on a rising ``core_clk``
edge at which its valid and ready are both high. Edges are rising edges of the
named clock unless stated otherwise.

Release 1.1 adds the full-scale flags of section 4.4, the register FULLSCALE
and bit 2 of CLEAR. Text marked *(release 1.1)* does not hold for release
1.0, in which address 0x05 reads 0 and bit 2 of CLEAR does nothing. Release
1.2 adds spare cells only and behaves as release 1.1. Release 1.3 discards
the beat that overflows ``k`` (section 3.2) and has a new IDCODE (section
5.1). Text marked *(release 1.3)* holds from release 1.3 on, except that
release 3.0, a part with three lanes, has an IDCODE of its own and a 13-bit
MBIST_STATUS (section 5.1). The ports of all releases are the same.


2 Ports
=======

The ports of ``chives_dbf`` are below. Every input must be driven to a known
level at all times, including during reset.

==================  ===  =====  ==========  ====================================================
Port                Dir  Width  Clock       Function
==================  ===  =====  ==========  ====================================================
core_clk            in   1                  core clock, 1.0625 GHz
core_rst_n          in   1      async       core reset, active low
smp_valid           in   1      core_clk    sample beat offered
smp_first           in   1      core_clk    beat is subcarrier 0 of a symbol
smp_data            in   160    core_clk    eight elements, 10-bit I and Q each
smp_ready           out  1      core_clk    block takes the beat offered
ld_valid            in   1      core_clk    load word offered
ld_last             in   1      core_clk    word is word 1,055 of a set
ld_data             in   64     core_clk    load word
ld_ready            out  1      core_clk    block takes the word offered
bm_valid            out  1      core_clk    beam beat offered
bm_first            out  1      core_clk    beams of a subcarrier 0
bm_data             out  128    core_clk    four beams, 16-bit I and Q each
bm_ready            in   1      core_clk    receiver takes the beam beat
dlb_in_valid        in   1      core_clk    pass-through bus valid, west
dlb_in_data         in   256    core_clk    pass-through bus data, west
dlb_out_valid       out  1      core_clk    pass-through bus valid, east
dlb_out_data        out  256    core_clk    pass-through bus data, east
ring_clk            in   1                  ring clock, 100 MHz
ring_rst_n          in   1      async       ring reset, active low
ring_in_valid       in   1      ring_clk    ring byte arriving
ring_in_data        in   8      ring_clk    ring byte
ring_out_valid      out  1      ring_clk    ring byte leaving
ring_out_data       out  8      ring_clk    ring byte
tap_tck             in   1                  TAP clock, 50 MHz
tap_trst_n          in   1      async       TAP reset, active low
tap_tms             in   1      tap_tck     TAP mode select
tap_tdi             in   1      tap_tck     TAP data in
tap_tdo             out  1      tap_tck     TAP data out, falling edge
tap_tdo_en          out  1      tap_tck     TAP data out enable, falling edge
test_mode           in   1      static      0 in functional use
scan_en             in   1      core_clk    0 in functional use
scan_in             in   9      core/ring   scan chain inputs
scan_out            out  9      core/ring   scan chain outputs, low in the RTL
==================  ===  =====  ==========  ====================================================

The sample, beam and load word layouts are given in *Chives-DBF
Specification*, section 3.


3 Streams
=========

3.1 Handshake
-------------

Each stream follows the same rules. A source raises valid with a beat and
holds the beat and valid unchanged until the beat moves. A ready output may
rise and fall in any cycle, whether or not valid is high. ``smp_ready``,
``ld_ready`` and ``bm_valid`` come from registers and are forced low
asynchronously while ``core_rst_n`` is low, so that no beat moves on any
stream at any edge while the core reset is asserted. ``bm_valid`` holds its
beat until it moves, except that the core reset drops it.

3.2 Samples
-----------

With ``smp_valid`` and ``bm_ready`` held high, sample beats move exactly SLOTS
edges apart (8 at 4 lanes), and the beams of a beat that moves at edge ``E``
move at edge ``E + SLOTS + 9``. After a beat moves at edge ``E``,
``smp_ready`` is low until the cycle that ends at edge ``E + SLOTS``, so that
the next beat's slots follow the last slot of this one without a gap.

``smp_ready`` is held low while any of the conditions below holds.

=============================================================  =============================================
Condition                                                      Ends
=============================================================  =============================================
``core_rst_n`` low, or its release not yet synchronized        not before the second ``core_clk`` edge
                                                               after release
No set active (after reset or BIST)                            a set load completes (section 3.4)
CTRL enable 0, or not yet received after a core reset          ring writes enable 1, or its value arrives
BIST requested or running                                      BIST done
Four subcarriers are inside the block (sample beat moved,      a beam beat moves
beam beat not yet moved), counted after the moves at the edge
that starts the cycle
Fewer than SLOTS edges since the previous beat moved           edge ``E + SLOTS``
=============================================================  =============================================

After a core reset or a BIST run, once a set is active, beats without
``smp_first`` are taken and discarded until a beat with ``smp_first`` moves.
A discarded beat gives no beams, leaves ``k`` unchanged and takes no room in
the output buffer. The first beat
after such a reset may therefore come from the middle of a symbol without
harm. Discarded beats may move on consecutive edges, and the spacing of SLOTS
edges counts from the last beat that was not discarded.

``k`` counts the beats of a symbol from 0 and has 12 bits. In releases 1.0
to 1.2 a beat without ``smp_first`` that moves at ``k`` = 4,095 sets
``overflow``, and ``k`` wraps to 0. *(release 1.3)* That beat, the overflow
beat, sets ``overflow`` and is discarded, and the beats after it are
discarded until a beat with ``smp_first`` moves, as after a reset. It is
taken like any other discarded beat, so ``smp_ready`` does not fall for it
and the next beat can move at the next edge. A beat discarded while
resynchronising sets nothing, and a beat with ``smp_first`` at ``k`` = 4,095
starts a symbol as usual.

3.3 Beams
---------

Each sample beat that is not discarded gives exactly one beam beat, in order.
``bm_first`` is high on the beams of a beat that had ``smp_first``. The output
buffer holds 4 beam beats. ``bm_ready`` may stay low for any time. The block
then stops taking samples when the buffer has no room for the subcarriers in
flight, and no beat is lost or reordered. The latency of every beat is at most
SLOTS + 9 edges when ``bm_ready`` was high at every edge since its sample beat
moved.

3.4 Load stream
---------------

A load writes the set that is not active. When no set is valid it writes the
set that was active last (STATUS bit 4), which is set 0 after a core reset.
It consists of 1,056 words in the order of *Chives-DBF Specification*,
section 3.3, with ``ld_last`` on word 1,055 alone. Checkpoint words move at up
to one word per cycle. Step words move only when their write to the step
memories is assured, and never on the same edge as a sample beat (section 6).

``ld_ready`` is held low while any of the conditions below holds.

=============================================================  =============================================
Condition                                                      Ends
=============================================================  =============================================
``core_rst_n`` low, or its release not yet synchronized        ``ld_ready`` rises at the third ``core_clk``
                                                               edge after release, one edge later where
                                                               the release is not timed to ``core_clk``
A swap is pending (the inactive set is valid)                  next ``smp_first`` beat, or at once when no
                                                               set is active
After a swap, the old set's last checkpoint and step reads     ``ld_ready`` rises at the edge after the
not yet done                                                   swap. The reads end by the swap, which
                                                               moves at least SLOTS edges after the old
                                                               set's last beat.
BIST requested or running                                      BIST done
Next word is a step word and no step write cycle is assured    a free step cycle (at most 76 subcarriers at
                                                               full rate with 3,276-subcarrier symbols)
The word that moved at the last edge carried ``ld_last`` or    one cycle
was word 1,055
=============================================================  =============================================

A set becomes valid, and ``ld_ready`` falls for the pending swap, on the edge
at which word 1,055 moves with ``ld_last``. When no set is active the new set
becomes active on that edge, and ``smp_ready`` can rise at the next edge at
the earliest.

``ld_last`` on another word, or word 1,055 without ``ld_last``, sets the
``load_error`` flag. The set stays invalid and the next word moved is word 0 of
a new load.

3.5 Pass-through bus
--------------------

``dlb_out_valid`` and ``dlb_out_data`` repeat ``dlb_in_valid`` and
``dlb_in_data`` exactly two ``core_clk`` edges later, in every cycle. The two
stages have no reset, so the bus runs through a core reset, a ring reset and a
BIST run without losing a word. After power-up the outputs are unknown until
``core_clk`` has made two edges with known inputs.


4 Register ring
===============

4.1 Frames
----------

The ring carries frames of three bytes, one byte per ``ring_clk`` cycle while
``ring_in_valid`` is high. A node counts the bytes of a frame from the first
byte after ``ring_in_valid`` was low, or after the third byte of the previous
frame. Frames may follow each other without a gap. After ``ring_rst_n`` is
released a node stays in reset through the first two ``ring_clk`` edges,
because of its reset synchronizer, or through three where the release is not
timed to ``ring_clk``. It then ignores ``ring_in_valid`` until it has seen it
low at an edge, so that the tail of a frame cut by the reset is neither
executed nor forwarded. The bytes are below.

======  ==============  ========================================================
Byte    Bits            Content
======  ==============  ========================================================
0       7, 6:0          response flag, hop count
1       7, 6:0          write flag, register address
2       7:0             write data, or the read data on the way back
======  ==============  ========================================================

Every byte leaves on ``ring_out_data`` exactly two ``ring_clk`` edges after it
arrives, and ``ring_out_valid`` is ``ring_in_valid`` delayed by two edges. A
node treats a frame as below.

====================  =====================================================================
Frame                 Action
====================  =====================================================================
resp 0, hop not 0     forwarded with the hop count decremented
resp 0, hop 0         executed here, forwarded with byte 0 = ``0x80``, and for a read with
                      byte 2 replaced by the register value
resp 1                forwarded unchanged
====================  =====================================================================

A write takes effect before its byte 2 leaves the node, and a read returns
the register's value as byte 2 passes through the node.

4.2 Registers
-------------

The registers of a node are below. Other addresses read 0 and ignore writes.

=======  ======  ======  =====  =============================================================
Addr     Name    Access  Reset  Fields
=======  ======  ======  =====  =============================================================
0x00     ID      RO      0xDB   node identifier
0x01     CTRL    RW      0x01   bit 0 datapath enable
0x02     SHIFT   RW      0x0A   bits 3:0 output shift
0x03     STATUS  RO      0x00   bit 0 load_error, bit 1 overflow, bit 2 set0_valid,
                                bit 3 set1_valid, bit 4 active_set, bit 5 bist_done,
                                bit 6 bist_fail
0x04     CLEAR   WO      0x00   write 1 to bit 0 to clear load_error, to bit 1 to clear
                                overflow, to bit 2 to clear the full-scale flags
                                *(release 1.1)*, reads 0
0x05     FULL-   RO      0x00   bits 3:0 full-scale flags of beams 3 to 0, bits 7:4 read 0
         SCALE                  *(release 1.1)*
=======  ======  ======  =====  =============================================================

``bist_fail`` in STATUS is the OR of the fail flags of all memories. Bits not
listed read 0. ``load_error`` and ``overflow`` are sticky until cleared
through CLEAR or by a core reset. ``overflow`` is set at the edge at which a
beat without ``smp_first`` moves at ``k`` = 4,095 (section 3.2).

4.3 Transfer to the core
------------------------

CTRL, SHIFT and the clear requests reach the core through a handshake that
runs continuously, so that the core always converges to the ring's current
values. A write reaches the core within 6 ``ring_clk`` cycles of the edge at
which its byte 2 arrives.
STATUS and FULLSCALE *(release 1.1)* follow the core's flags in the same way,
in one transfer, within 6 ``ring_clk`` cycles of a change. The ring takes the flags of a transfer only after its request has
passed a two-flop synchronizer, so a read whose byte 2 arrives on the first or
second ``ring_clk`` edge after the ``core_clk`` edge of a change still returns
the old flags. A clear request acts exactly once.

When enable is 0, ``smp_ready`` is low from the edge at which the core takes
the new value. Subcarriers in flight finish, and the load stream keeps
running. A change of SHIFT applies to the beams that leave the rounding
register after the core takes it, so a beat in flight at that time can be
rounded with either value. SHIFT should be changed while no beat is in flight.

4.4 Full-scale flags *(release 1.1)*
------------------------------------

FULLSCALE holds one sticky flag for each beam, so that the host can see that
SHIFT is too small for the signal. Flag ``b`` is set by every beam beat whose
beam ``b`` has its I or its Q component at +32,767 (``0x7FFF``) or -32,768
(``0x8000``) as it leaves the rounding register. Every value that saturation
clips is one of these two, and values that round to them without clipping set
the flag too. 32,766 and -32,767 set nothing. A beat counts once, when it
loads the rounding register. A value that stays in that register while no
beat moves sets nothing.

The flag is set at the ``core_clk`` edge after the beat has loaded the
rounding register. While the output buffer is empty and ``bm_ready`` is high,
that is the edge at which the beat moves on the beam port. The beams
themselves are those of release 1.0.

Writing 1 to CLEAR bit 2 clears all four flags at one ``core_clk`` edge, with
the exactly-once rule of section 4.3. Each request delivered to the core acts
at exactly one edge, the edge after the core takes the transfer that carries
it. A beat that sets a flag at the edge at which the clear acts leaves the
flag set. A beat that set it at an earlier edge is cleared, and a clear with
no beat after it leaves the flags at 0 whatever the rounding register holds.
The bits of one CLEAR write act at the same edge. ``load_error`` is set at the
edge at which the faulty load word moves, so when a CLEAR with bits 0 and 2
meets a load error and a full-scale beat that set their flags at the same
edge, both flags are kept or both are cleared.

A core reset clears the flags at its first ``core_clk`` edge, and a beat that
would set a flag at that edge sets nothing. The ring keeps the STATUS and
FULLSCALE values that it received before the core reset until the first
status transfer after the release, which arrives within 6 ``ring_clk`` cycles
of the release. A ring reset alone does not change the flags, but FULLSCALE
reads 0x00 from the reset until the next status transfer after the release,
which also arrives within 6 ``ring_clk`` cycles.

Changes of SHIFT and the datapath enable leave the flags as they are. Beats
in flight when the enable falls or a BIST run starts finish, and set flags by
the rule above. No beat loads the rounding register while the March of a
BIST run is in progress or while the datapath is empty, so the flags then
keep their values.


5 TAP
=====

5.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``0001``, and Test-Logic-Reset or ``tap_trst_n`` selects IDCODE and
clears the BIST start bit.
``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tap_tck``, and
``tap_tdo_en`` is high in Shift-IR and Shift-DR only. Data registers shift
least significant bit first. The instructions are below.

=========  ==============  ======  ================================================================
Code       Instruction     Length  Data register
=========  ==============  ======  ================================================================
``0001``   IDCODE          32      ``0x0DB40001``, captured, ``0x1DB40001`` *(release 1.3)*,
                                   ``0x0DB30001`` *(release 3.0)*
``1000``   MBIST_CTRL      1       start bit, captured from and updated into the TAP's start bit
``1001``   MBIST_STATUS    14      status below, captured (2 + 8 + LANES bits, 13 in release 3.0)
``1111``   BYPASS          1       captures 0
others     as BYPASS       1       captures 0
=========  ==============  ======  ================================================================

The MBIST_STATUS bits are below, for 4 lanes.

========  ============================================================================
Bit       Content
========  ============================================================================
0         done, the last run has finished and its fail flags are valid
1         running
2 to 9    fail of checkpoint bank ``u_ckpt_b<beam>_s<set>``, bit ``2 + 2*beam + set``
10 to 13  fail of the step memory of lane ``l``, bit ``10 + l``
========  ============================================================================

The fail bits read 0 while done is 0. Running passes a two-flop synchronizer
to ``tap_tck``. Done passes one too and then three ``tap_tck`` flops, because
the fail bits are taken on its synchronized rise. A Capture-DR therefore
shows a change of running from the third rising ``tap_tck`` edge after the
``core_clk`` edge of the change, a rise of done with its fail bits from the
sixth and a fall of done from the fourth, each one edge later where a
synchronizer settles late. After running falls, running and done can both
read 0 for three ``tap_tck`` cycles, as in a part that has never run, so
completion is polled on done.

The slice comes as two parts, the four-lane part of releases 1.0 to 2.0 and
the three-lane part of release 3.0 (*Chives-DBF Specification*, section
17). Test software tells them apart by the IDCODE, whose bits 31:28 hold the
version, bits 27:12 the part number and bit 0 a 1, with bits 11:1 at 0. The
IDCODE and the MBIST_STATUS width of each are below.

==========  ==============  ==============  ===========  =======  ============  =================
Part        Releases        IDCODE          Part number  Version  MBIST_STATUS  Step memory bits
==========  ==============  ==============  ===========  =======  ============  =================
Four-lane   1.0 to 1.2      ``0x0DB40001``  ``0xDB40``   0        14 bits       10 to 13
Four-lane   1.3, 2.0        ``0x1DB40001``  ``0xDB40``   1        14 bits       10 to 13
Three-lane  3.0             ``0x0DB30001``  ``0xDB30``   0        13 bits       10 to 12
==========  ==============  ==============  ===========  =======  ============  =================

The part number tells test software which MBIST_STATUS length to shift.
Version 0 of part ``0xDB30`` already has release 1.3's overflow rule
(section 3.2). The MBIST_STATUS bits of the three-lane part are below. They
keep the order of the four-lane part, without the bit of lane 3's step
memory.

========  ============================================================================
Bit       Content
========  ============================================================================
0         done, the last run has finished and its fail flags are valid
1         running
2 to 9    fail of checkpoint bank ``u_ckpt_b<beam>_s<set>``, bit ``2 + 2*beam + set``
10 to 12  fail of the step memory of lane ``l``, bit ``10 + l``
========  ============================================================================

5.2 Starting BIST
-----------------

A run is started by loading MBIST_CTRL and shifting in a 1, which the TAP
takes at Update-DR. The core starts a run on a rise of the synchronized start
bit that follows a low level seen since its last reset. To start another run
the bit must be cleared and set again. The sequence of a run is in
*Chives-DBF Specification*, section 6.4. March C- takes 2,560 core cycles, one
memory operation in each. When the drain ends with a beam beat that moves at
edge ``D``, a load word offered from then on moves at edge ``D + 2,566``,
about 2.4 us later. With nothing in flight, a load word offered from the
falling ``tap_tck`` edge in Update-DR that sets the start bit moves at the
2,570th ``core_clk`` edge after it, or one edge later where the synchronizer
settles late. Completion is seen as done in MBIST_STATUS or as
``bist_done`` in STATUS, after the crossing to their clocks.


6 Where requests meet
=====================

The outcome of each case in which two requests meet on one address, resource
or cycle is below. Where the outcome is free, either result is correct and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Step write against step read
     - The step memories are single-port. A step word moves only when a cycle
       in which no lane reads a step is assured for it, and it is written in
       that cycle. Lane reads are never delayed, and no beam changes.
   * - Checkpoint write against checkpoint read
     - A load writes only the banks of the inactive set, and lanes read only
       the banks of a subcarrier's own set, so they never meet.
   * - Load against a pending swap
     - ``ld_ready`` stays low. The offered word waits and moves after the swap
       and the old set's last reads, into the set that has just become
       inactive.
   * - ``ld_last`` and ``smp_first`` on the same edge
     - Cannot occur. Word 1,055 is a step word, and ``ld_ready`` for a step
       word and ``smp_ready`` are never high in the same cycle. A set whose
       ``ld_last`` has moved is used from the next ``smp_first`` beat, which
       moves on a later edge. The model keeps the rule that a set completed
       on the edge of a ``smp_first`` beat is not used for that symbol.
   * - Step word and sample beat both offered
     - When a free step cycle is also the cycle in which a sample beat can be
       taken, the sample beat is taken and the step word waits. A step word
       is taken in a free cycle only when no sample beat is offered then.
       Both readies are registered and decided from what was offered in the
       cycle before. A sample beat offered then wins. Otherwise a load word
       offered then gives the next free cycle to the step word, with
       ``smp_ready`` low. With nothing offered, ``smp_ready`` is high. So when
       a sample beat and the last load word are first offered in the same
       cycle into idle lanes, the word moves first if the word before it
       moved on the edge before, and the symbol that the beat starts runs on
       the new set. After a cycle without a load word the beat moves first,
       its symbol runs on the old set, and the word waits for a free cycle of
       that symbol. A load word offered while word 1,023 or a later word is
       next counts as a step word, also when it carries ``ld_last`` or is
       word 1,055, with or without a load error. ``smp_ready`` is then low in
       the cycle after the word moves, unless a sample beat was offered with
       it.
   * - Load completion with no set active
     - The set becomes active on the ``ld_last`` edge. The first beat after it
       must carry ``smp_first``, or it is discarded (section 3.2).
   * - Symbol cut right after a reload, then a swap
     - The reload of the old symbol finishes on the old set. ``ld_ready``
       rises only after its last checkpoint and step reads.
   * - BIST start against traffic
     - ``smp_ready`` and ``ld_ready`` fall. A sample beat offered but not yet
       moved stays with its source. Subcarriers in flight finish and their
       beams leave through ``bm_ready``. A beam beat already offered is held
       until it moves, and BIST waits for the output buffer to empty for as
       long as ``bm_ready`` stays low. A partial load is aborted with
       ``load_error`` and must be sent again from word 0 after the run.
   * - BIST start while a run is in progress, or during a core reset
     - Ignored. A start bit that rises during a core reset and stays high
       starts nothing, and must be cleared and set again.
   * - Start bit cleared during a run
     - The run continues to its end.
   * - Ring write against a core-side reset
     - The write takes effect in the ring register. The core takes the ring's
       current CTRL and SHIFT within 6 ``ring_clk`` cycles after the core
       reset ends, and enable is 0 in the core until then. A clear request
       written during the core reset acts once on the first transfer after
       the release, and the reset has already cleared the flags, the
       full-scale flags too *(release 1.1)*.
   * - Ring write against a ring reset
     - A frame cut by ``ring_rst_n`` is lost, and a node forwards none of it.
       A clear request not yet delivered to the core is dropped. After
       release the registers hold their reset values, which reach the core
       within 6 ``ring_clk`` cycles. Until then the core keeps the values it
       had. STATUS and FULLSCALE *(release 1.1)* read 0x00 until the core's
       flags arrive again, and the flags in the core are unchanged.
   * - Two ring writes to one register
     - The core converges to the last value written. Values between can be
       skipped.
   * - CLEAR against a new flag event in the same core cycle
     - The flag stays set. This holds for ``load_error``, ``overflow`` and
       *(release 1.1)* the full-scale flags.
   * - CLEAR bit 2 against a full-scale value held in the rounding register
       *(release 1.1)*
     - The flags clear and stay clear until a beat loads a full-scale value.
   * - CLEAR bit 2 against bits 0 and 1 in one write *(release 1.1)*
     - All requested clears act at the same ``core_clk`` edge, each exactly
       once.
   * - FULLSCALE read against a flag change *(release 1.1)*
     - As for STATUS, with the bounds of section 4.3. STATUS and FULLSCALE
       come from one transfer, so a change of both is seen in both at once.
   * - Write to FULLSCALE *(release 1.1)*
     - Ignored. The flags and the following reads do not change.
   * - Flag change while a status transfer is in flight
     - The transfer carries the flags as they were at its launch, and the
       change follows with the next transfer. Reads return the old flags until
       the ring has taken that transfer, within the bounds of section 4.3.
   * - Core reset at any cycle
     - ``smp_ready``, ``ld_ready`` and ``bm_valid`` fall at once, and no beat
       moves on any stream until the reset has ended. At the next
       ``core_clk`` edge the datapath and the output buffer clear, the sets
       become invalid, the flags clear, and a BIST run in progress stops with
       done 0. Beam beats in the buffer are lost. A partial load is lost
       without ``load_error``. The bus, the memories and the ring are not
       affected.
   * - Ring reset at any cycle
     - ``ring_out_valid`` falls at the next ``ring_clk`` edge, and the bytes
       in the node are lost. The datapath keeps running with the values it
       had until the ring's reset values arrive.
   * - ``tap_trst_n`` with ``tap_tck`` stopped
     - The TAP goes to Test-Logic-Reset at once, the instruction becomes
       IDCODE, the start bit clears, and ``tap_tdo_en`` and ``tap_tdo`` go
       low, without any ``tap_tck`` edge. A BIST run already started goes on.
       The TAP takes TMS from the first ``tap_tck`` edge after release.
   * - Sample beats after a core reset or a BIST run
     - Discarded until a beat with ``smp_first`` moves (section 3.2).
   * - Subcarrier 4,096 of a symbol
     - ``overflow`` is set, ``k`` wraps to 0 and the weights reload from
       point 0. *(release 1.3)* ``overflow`` is set, the beat is discarded
       with ``k`` left at 4,095, and beats are discarded until a beat with
       ``smp_first`` moves.
   * - Overflow beat against a clear of ``overflow`` at the same edge
       *(release 1.3)*
     - ``overflow`` stays set, and the beat is discarded.
   * - Overflow beat offered while the core reset asserts *(release 1.3)*
     - The beat does not move, since ``smp_ready`` is low, and sets nothing.
       After the reset it is discarded like any beat without ``smp_first``.
   * - Beat with ``smp_first`` at ``k`` = 4,095 *(release 1.3)*
     - An ordinary first beat: beams are given, ``k`` restarts at 0 and no
       flag is set.
   * - CTRL enable cleared while a sample beat is offered
     - Free whether that beat moves before ``smp_ready`` falls. No beat moves
       after the core has taken enable 0.
   * - SHIFT written while beats are in flight
     - Free whether a beat in flight is rounded with the old or the new
       value. Once a beat has used the new value, every later beat uses it.
       *(release 1.1)* The full-scale flags follow the values as rounded,
       and the change itself sets or clears no flag.
   * - BIST run or enable 0 with full-scale flags set *(release 1.1)*
     - The flags stay as they are, through the run or the pause, until a
       clear, a core reset or a new full-scale beat. Beats in flight at the
       start finish and can still set flags.
   * - BIST start while a load word is offered
     - Free whether that word moves before ``ld_ready`` falls. A load left
       incomplete is aborted with ``load_error``, and a set completed by it
       is invalidated by the run.


7 Resets and power-up
=====================

The minimum length of each reset and what is seen at the ports after it are
below. A reset shorter than its minimum has no specified effect.

============  ===============================  ======================================================
Reset         Minimum length                   After release
============  ===============================  ======================================================
core_rst_n    4 ``ring_clk`` cycles (40 ns,    ``smp_ready`` and ``ld_ready`` stay low for at least
              43 ``core_clk`` cycles), with    two ``core_clk`` edges, and ``ld_ready`` rises as
              ``core_clk`` and ``ring_clk``    section 3.4 gives. ``smp_ready`` stays low until a
              running                          set is active and the ring's enable has arrived.
ring_rst_n    2 ``ring_clk`` cycles (20 ns),   ``ring_in_valid`` must be low at the first three
              with ``ring_clk`` and            ``ring_clk`` edges after release, and at the fourth
              ``core_clk`` running             where the release is not timed to ``ring_clk``. The
                                               first frame can start at the next edge. Reset
                                               values reach the core within 6 ``ring_clk`` cycles.
tap_trst_n    10 ns, with or without           TMS taken from the first ``tap_tck`` edge. Release
              ``tap_tck``                      at most 9 ns after a rising edge of ``tap_tck``.
============  ===============================  ======================================================

The reasons for these lengths are given in *Chives-DBF Specification*,
section 6.3. The resets may be asserted in any cycle, alone or together.

At power-up all three resets are asserted together with their clocks running.
``tap_trst_n`` must be asserted before ``core_rst_n`` is released, so that the
start bit is known when the core leaves reset.
