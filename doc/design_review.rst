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
to S6. The review of release 1.1 is in section 3, and that of release 1.2
in section 4.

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


3 Release 1.1 review
====================

Release 1.1 adds the full-scale flags as a change of the released layout
(*Chives-DBF Specification*, sections 5.5 and 13). The plan of the change was
reviewed against the requirements and the released design, which gave E1 to
E4. The specification of the function was then given to one more reviewer
with only the requirements and the plan, before the change was written, which
gave R1 to R6. Each finding and its coverage is below. ``test=fullscale`` is
the run of the patched testbench that holds the release 1.1 cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Joining each new flop to the nearest clock leaf puts the flags on the
       rounding register's gated clock, which ticks only after a
       ``tree_valid`` cycle. A flag then never sees ``round_valid``, and a
       CLEAR written while no beats flow is lost. Scan shift hides it, since
       ``scan_en`` opens every gate.
     - serious
     - Each new flop joins the nearest leaf that carries the same clock as
       its counterpart in the resynthesized netlist, an ungated
       ``core_clk`` leaf for the flags and the status word.
     - ``test=fullscale`` (set and clear cases) on the final netlist, and
       the sign-off equivalence of the changed layout
   * - E2
     - Synthesis keeps only register names, so a name comparison finds the
       new registers but not the ring node's read data, which must return
       the flags at 0x05. Copying its resynthesized logic would remove
       released cells.
     - medium
     - The changed points are found by an equivalence run of the release
       netlist against the resynthesized one. The read data is patched by
       adding gates only.
     - ``test=fullscale`` (FULLSCALE read with each flag set), the change
       stage's failure on a patch list without the read data, and the
       sign-off frozen check
   * - E3
     - New scan hops end at released flops on other leaves, with up to 20
       ps of skew against the release's +13.1 ps of hold, and rerouted leaf
       and ``round_data`` wires move released hold paths.
     - medium
     - The release's hold stage is run again, unchanged, over every
       endpoint.
     - The sign-off hold slack at the fast and slow corners, with its
       before-and-after table in runs/
   * - E4
     - The handed-over database holds filler and decap in every gap, so
       every new cell would count as a removed start cell.
     - minor
     - The frozen start is the release build's routed database before fill.
     - The sign-off frozen check
   * - R1
     - A beat that enters at edge E-1 reaches the rounding register 16 edges
       later. If the enable falls at edge E, or a BIST run starts then, the
       beat still loads the register and sets its flag, against a first text
       that said no beat loads it while the enable is 0 or during BIST.
     - medium
     - Beats in flight when the enable falls or a run starts finish and set
       flags by the normal rule. No beat loads the register during the March
       or while the datapath is empty.
     - ``test=fullscale`` (enable dropped and BIST started after full-scale
       beats, then read)
   * - R2
     - The first text left ``clear`` in the next-state rule undefined. Taken
       as the core copy of the clear bit, which holds until the next
       transfer, it would clear a flag set after the clear edge, and the
       rule left the reset out.
     - medium
     - ``clear`` is high for exactly one cycle for each request that reaches
       the core, and the next state is ``reset ? 0 : ((clear ? 0 :
       fullscale) | set)``.
     - ``test=fullscale`` (full-scale beats at offsets after a clear)
   * - R3
     - With the flags at 0x0F and a 50-cycle core reset, the ring returns
       0x0F through the reset, because the status sender does not launch
       while in reset. The first text implied 0x00 within 6 cycles.
     - medium
     - The ring keeps the values received before the core reset until the
       first status transfer after the release, within 6 ``ring_clk``
       cycles of the release.
     - ``test=fullscale`` (reads through and after a core reset)
   * - R4
     - The first text anchored the clear edge to the first beat rounded with
       a SHIFT written in the same transfer. Whether SHIFT and CLEAR share a
       transfer is not seen at the ports, and the SHIFT rule is free for
       beats in flight, so the same-cycle case could not be placed.
     - medium
     - The anchor is a CLEAR with bits 0 and 2, which act at one edge, and a
       load error, which sets ``load_error`` at the edge at which its word
       moves.
     - ``test=fullscale`` (load error and full-scale beat at one edge, swept
       over the clear)
   * - R5
     - A new read rule said the new flags are returned from the sixth
       ``ring_clk`` edge on, one edge apart from the 6-cycle bound of the
       status transfer.
     - minor
     - The rule for FULLSCALE reads is that of STATUS, stated once in
       *Chives-DBF Interface*, section 4.3.
     - ``test=fullscale`` (reads in the first ring edges after a change)
   * - R6
     - SHIFT is a right shift, so a larger SHIFT gives smaller beams. The
       plan's text said a flag lets the host lower SHIFT, which would clip
       more.
     - minor
     - The specification says that a flag shows SHIFT too small, so the
       host raises it.
     - ``test=fullscale`` (data that clips at SHIFT s and not at s + 1)


4 Release 1.2 review
====================

Release 1.2 adds spare cells to release 1.1's routed layout (*Chives-DBF
Specification*, section 14). The plan of the change was reviewed against the
requirements, the released layout scripts, run records and sign-off
configurations, and the sign-off command's notes on frozen tables and
spares. It found no fault in the exclusion of tied spare flops from the
unclocked and crossing checks, in the frozen table's exception for added
spare sinks, in the tie cell's loads, in the area that the spares add, or
in a grid of about 21 groups for the 40 um reach. The faults found are
below. Their IDs S1 to S4 are not those of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Release 1.1's worst hold path at FF has +11.3 ps against the routed
       hold stage's 10 ps margin, beside the rounding register where
       control groups go. If the router moves a wire there by 1.4 ps, the
       stage buffers a released net, and a frozen table that keeps
       ``netlist`` with only the spares excepted fails, as does a
       cells-added goal of exactly the spare count.
     - serious
     - The frozen table keeps ``logic`` rather than ``netlist``, the
       cells-added goal holds a stated allowance of hold buffers, and every
       buffer added is listed with its path in the run record.
     - The frozen and goals checks of the release 1.2 sign-off
       (signoff/chives_dbf_spares.toml), and its hold slack at FF and SS
       against release 1.1's in runs/spares_eco.rst
     - fixed and tested: frozen and goals passed at d8f16df (562 cells added, no hold buffer), FF and SS hold +11.3 and +32.4 ps as release 1.1
   * - S2
     - A TAP register is cleared asynchronously by ``tap_trst_n`` (L3), and
       a scan flop has no reset pin. A new TAP control bit made from a
       spare scan flop keeps a stale 1 through a TRST pulse with
       ``tap_tck`` stopped, and the TAP has no chain to stitch it into.
     - serious
     - Each group beside the TAP holds a DFFASRHQNx1 in place of one scan
       flop, with SETN and RESETN on a tie-high cell. TAP spares stay off
       the chains.
     - ``make spares-inventory``, which lists the reset-capable flops within
       20 um of every TAP register, and its bad case without them in
       ``make test-spares-inventory``
     - fixed and tested: the inventory lists the four reset flops of g21 to g24, at least two within 20 um of every TAP register, and the case without them fails
   * - S3
     - A DRC draw checks 58 of the 288 windows and favours windows with many
       shapes. None of the 56 bank-interior windows came up in 16 draws of
       release 1.0, so seeds alone give no bound on the runs needed to
       cover the die, and such coverage would not check the change, which
       puts no spare over a bank.
     - medium
     - The draws of release 1.2 together check every window that holds a
       spare or a tie. The bank interiors stay a listed unchecked item.
     - The window count of the release 1.2 DRC draws
       (``scripts/drc_windows.py --cells``) in runs/spares_eco.rst
     - fixed and tested: nine draws checked all 59 tiles that hold a spare or a tie, and every one of the 562 cells; the bank interiors stay unchecked
   * - S4
     - The don't-use list of synthesis bars the ``*xp*`` and ``*x1p*``
       kinds, and 8 of the 14 gates per group in the first mix were such
       kinds, so the synthesized patch of a later change would never map
       to them.
     - minor
     - Every spare gate is an x1 or x2 kind that synthesis maps to, with
       BUFx2 for the hold fix, and a later change maps its patch by
       function onto the free spare kinds.
     - The inventory's test of every spare kind against the don't-use list
       (a spare SDFHx1 as the DFFHQNx1 that it stands for), and its bad
       case in ``make test-spares-inventory``
     - fixed and tested: every kind passes, SDFHx1 as DFFHQNx1, and the barred-kind cases fail


5 Release 1.3 review
====================

Release 1.3 changes the overflow rule and the IDCODE in metal only, with
release 1.2's spares (*Chives-DBF Specification*, release 1.3 notes). The
plan was reviewed against the requirements, the released RTL, change
patches, spare stage, inventory, run records and sign-off configurations,
and the sign-off command's notes on frozen tables and ECOs. The overflow
beat was run by hand through the sample staging at full rate, against a
pending swap, a clear at the same edge, a BIST request, an enable change, a
core reset, resynchronisation already set, step claims and FULLSCALE, and
the stated rule held in each, as did the IDCODE change. The faults found lay
in the method and are below. Their IDs N1 to N4 are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - N1
     - Release 1.3's inventory committed over release 1.2's makes release
       1.2's check fail, which compares the committed file with its own
       layout. On release 1.3's layout the same check fails on every used
       spare and still counts used spares toward the reach, and the set
       swap and load control's worst register has exactly 14 spare gates
       within 20 um, so taking 7 of them can break the 8-gate rule unseen.
     - serious
     - Release 1.2's inventory and check stay. Release 1.3 gets its own
       inventory that accepts exactly the patch list's connections and
       counts reach over free spares only, and a unit below its rule is
       listed.
     - ``make overflow-inventory`` and its 25 bad inputs in ``make
       test-overflow-inventory`` (a connection not in the patch list, a
       used spare counted as free and others), and release 1.2's
       ``check-spares-inventory-file`` in ``make signoff``
     - fixed and tested: release 1.3's inventory passed with every unit at its rule over free spares and its 25 bad inputs failed; release 1.2's inventory file check passes unchanged
   * - N2
     - The overflow set term can no longer read ``move_real``, so the patch
       adds loads to nets of the sample staging that climb to M5 to M7.
       Ripping up and routing such a net again, as the earlier changes did,
       changes masks above M4.
     - serious
     - A changed net keeps its released wiring. Only the branch to a pin
       that leaves it is cut, and a branch to a joining pin is added from a
       released wire, both on M1 to M4, with every other net held. The
       added load on the sample input paths is reported before and after.
     - The frozen check of signoff/chives_dbf_overflow.toml with M5 to M9
       and V4 to V9 held, ``make check-overflow-wires`` with its bad
       layouts, the GDS layer list, and the sample input paths against
       release 1.2's in runs/overflow_eco.rst
     - fixed and tested: frozen passed at 332bbe6 with 0 changes on M5 to M9 and V4 to V9, 6 masks of M2 to M4 and V1 to V3 changed, sample input paths within 5.3 ps of release 1.2's
   * - N3
     - Release 1.2 marks every tie net ``dont_touch``, and a pin cannot be
       taken off such a net.
     - minor
     - The stage clears the mark on each used spare and on each tie net
       that loses a pin, and sets it again on the tie nets.
     - Release 1.2's ``dont_touch`` check on release 1.3's database for the
       free spares and their tie nets (``make check-overflow-db``), and its
       bad case (``make test-overflow-db``)
     - fixed and tested: 557 free cells and 66 tie nets hold dont_touch, and the unlisted used spare fails
   * - N4
     - Spare outputs were never routed, so nothing kept their access
       points free, and with every other net held a blocked pin cannot be
       reached.
     - minor
     - A connection that cannot be routed takes another spare or another
       tap, the patch list and goals are revised before the next run, and
       no held net moves.
     - The nets-rerouted goal equal to the patch list's count, and the list
       of revised runs in runs/overflow_eco.rst
     - fixed and tested: 15 nets rerouted against a goal of 15; one blocked pin (OR3 A) and one tap took another way, listed in the record


6 Release 2.0 review
====================

Release 2.0 is the 1.125 GHz grade in release 1.3's slot (*Chives-DBF
Specification*, section 16). The plan was reviewed against the
requirements, the grade's limits, the released constraints, flow, bench,
patches and run records, and the sign-off command's notes on locks, timing
and frozen tables, by reading them and by ``signoff validate`` and the lock
check on a copy, with no flow run. The limits, the scan period, the SRAM
power scaling, the drop limit, the die area, the rate and latency goals,
the SRAM read margin and the period independence of the hold and spare
stages held. The faults found are below. Their IDs V1 to V5 are the
review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - The rule for an RTL change allowed a register more between the MAC
       products and the accumulators, but the locked bench fails any beam
       later than 17 edges and checks the BIST run at exactly 2,566 edges.
     - serious
     - Only latency-neutral retiming is allowed: latency exactly 17 cycles,
       one subcarrier every 8 cycles and BIST 2,566 edges.
     - The locked bench on release 2.0's RTL and final netlist in its
       sign-off
     - fixed and tested: no RTL change was needed; release 1.3's bench failed ``test=overflow`` at 888 ps on its alignment, which grade_1125/tb.patch corrects (section 6.1); at b2886ea all twelve runs, with latency 17, interval 8 and the BIST run, pass on the RTL and both netlists
   * - V2
     - Release 1.0's utilization band of 51.5 to 52.5% cannot hold release
       1.3's logic with its spares (52.4%) closed at a faster clock.
     - serious
     - The 52% target sized the slot at release 1.0's RTL freeze. Release
       2.0 reports its utilization against it, and its checks take a
       written band from its first routed layout. Threshold swaps come
       before upsizing.
     - Release 2.0's targets check with its band and its bad layouts, and
       the utilization row of its target table
     - fixed and tested: 52.8% within the band of 52.3 to 53.3%, and the bad layouts fail
   * - V3
     - The plan scaled the stream budgets to 355, 444 and 400 ps, kinder
       than the chip's figures, under which ``bm_ready`` into ``ready_q``
       would have failed by about 14 ps.
     - medium
     - The budgets stay 376, 470 and 423 ps.
     - The sign-off's sdc and slack checks of ``chives_dbf_1125``, and the
       port path table of the run record
     - fixed and tested: sdc and slack passed at the chip's budgets, worst port path +69.9 ps in the flow's own timing
   * - V4
     - The crossing bound, the chip-level session's SDC, the view check and
       the design files held 941 ps as a number, so release 2.0 would have
       been timed 53 ps too kindly at the crossings and in the chip session.
     - medium
     - Each is derived from the grade's period in every mode, and releases
       1.0 to 1.3 keep their values.
     - The crossings and power checks of ``chives_dbf_1125``, release 2.0's
       view check and chip session at 888 ps, and byte-identical layouts
       of releases 1.0 to 1.3 in ``make signoff``
     - fixed and tested: crossings and power passed at 888 ps; the view check fails 941 ps views checked as 888 ps; the chip session ran at 888 ps; ``make signoff`` of 977db7e rebuilt releases 1.0 to 1.3 byte-identical
   * - V5
     - The sample port hazard counted the clock insertion twice and named
       ``smp_valid`` into the lane copies, which it reaches only through
       registers.
     - minor
     - The hazard is restated with the port registers' paths, from the mean
       clock arrival.
     - The port register path table of the first placement and of the
       signed-off layout
     - fixed and tested: both tables are in runs/release_2_0.rst

6.1 Bench alignment at the new period
-------------------------------------

The first sign-off of release 2.0 met every timing, layout, power and drop
target at 888 ps, but the locked bench's ``test=overflow`` failed on the
unchanged RTL. The plan to correct the bench's alignment (*Chives-DBF
Specification*, section 16.4) was reviewed against the requirements, the
locked bench patches, release 2.0's build and the failing run's record.
The faults found are below. Their IDs W1 to W5 are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - A bench patch in grade_1125/ could not apply: the build copied only
       release 1.3's RTL, and the design file and own checks read release
       1.3's bench copy, so the sign-off would still have run the old
       bench, and patching that copy would have changed release 1.3's
       signed-off bench.
     - serious
     - Release 2.0 copies release 1.3's bench into its own build folder,
       applies grade_1125/tb.patch there, hashes both into its source
       stamp, and points its design file and own checks at that copy.
     - ``make check-g2-bench-sums`` in ``make signoff-1125`` and its bad
       case ``make test-g2-bench-sums``
     - fixed and tested: release 1.3's bench byte-identical after release 2.0's build in ``make signoff`` of a fresh clone of 445ccca; one changed byte fails
   * - W2
     - The first diagnosis placed the fault in the 35 ns from the aligning
       edge to byte 2, which is exact. The crossing launches 20 ns later
       on every third ring edge, and the reference edge was read at the
       aligning edge, so at 888 ps the window admitted launches on both
       sides of a core edge (offset 65 in the search, 66 in the final
       trial). Retuning the constant would have kept the window on an
       edge that is not the crossing's.
     - serious
     - The reference is the last core edge before the launch, and edge
       indices are computed from times with the period.
     - Both set-against-clear tests with a probe of the crossing at 20
       periods (``make test-g2-bench-align``), and a bench whose reference
       is byte 2's edge, which must fail as misalignment at 888 ps
     - fixed and tested: CLEAR at offset 4 at every period, the probe saw every launch at its computed time; the byte 2 reference fails at 888 ps
   * - W3
     - No phase window can be met at every period: at 1.0 ns every ring
       edge sits 882 ps into a core cycle and at 0.96 ns the residue-0
       phases miss the window, so the alignment never ends; at 0.889 and
       0.934 ns a launch or an aligning edge coincides with a core edge.
     - medium
     - Any launch at least 50 ps from a core edge is taken, and an
       alignment that finds none in 2,000 launches fails with its reason.
     - The sweep at every 10 ps from 0.85 to 1.0 ns and at 0.888, 0.889,
       0.934 and 0.941 ns
     - fixed and tested: both tests pass at all 20 periods
   * - W4
     - STATUS alone cannot tell a late CLEAR from an RTL fault in which
       clear beats set, so a patch that retried or accepted either outcome
       would have hidden a real priority fault.
     - serious
     - Load-error-only trials at the CLEAR's edge and the edge before it,
       on the launch phase of the final trial, and separate messages for
       misalignment and a set-against-clear fault. No expectation changes.
     - Two RTL copies with a flag's clear placed before its set, for the
       overflow flag and for a FULLSCALE flag, at 888 and 941 ps
     - fixed and tested: all four runs fail as set against clear faults; the patched bench passed on the RTL and both netlists in the sign-off at b2886ea
   * - W5
     - Nothing checked that release 1.3 stays untouched by release 2.0's
       build.
     - medium
     - As W1.
     - As W1
     - fixed and tested, as W1


7 Release 3.0 review
====================

Release 3.0 is the three-lane part (*Chives-DBF Specification*, section
17). The plan was reviewed against the requirements, the part's limits, the
sign-off command's help on limits, and the released RTL, bench, patches,
floorplan, grid and bump scripts and outline records, by reading them with
no flow run. The RTL's sizing by ``LANES`` and ``SLOTS`` (11 memories, a
13-bit MBIST_STATUS, idle pair 32, the three pairs of a slot on three
different banks), the bench's latency, interval and BIST edge counts, the
model's use of the lane count for slot order only, release 2.0's alignment
patch, the limits, and the area, channel, bump count and drop reasoning
held. The faults found are below. Their IDs L1 to L5 are the review's own
and not those of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - Release 1.0's floorplan keeps the west and east pins between the
       channel's clear edges, on M4 and M6 with every second track free.
       At the planned 222 x 111 um die that span is 13.8 um, with 144 M4
       and 108 M6 places, 252 in all, while each bus side needs 257, so
       the pin placer would stop and neither the part's floorplan nor its
       CI flow would finish.
     - serious
     - Pin capacity is a second bound on the outline. The M6 bus pins may
       extend over the bank rows, or the die grows and is listed against
       52%.
     - The outline's pin capacity beside its utilization, and release
       1.3's pin table placed with 257 bus pins on each side
       (*Chives-DBF Specification*, section 17.2)
     - fixed and tested: at 223.6 x 111.8 um the clear span gives 267 places and utilization sets the die, with no growth for pins; the floorplan places 122 M4 and 135 M6 pins on each side, at 80% of the places with M6 over the bank rows
   * - L2
     - Release 1.0's floorplan script and check place and test lane
       ``l``'s step memory in column ``l`` for lanes 0 to 3, so at three
       lanes the check finds no fourth lane, and an east lane below
       column 3 fails it even with the literal changed.
     - serious
     - The part has its own floorplan script and check, with the
       lane-to-column map, its reason and bad cases. Release 1.0's stay
       unchanged.
     - The part's floorplan check and its bad floorplans (``make
       p3-check-floorplan``, ``make p3-test-check-floorplan``), and the
       filled DEFs of releases 1.0 to 2.0 rebuilt after a change to a
       shared script
     - fixed and tested: the check passes on the 223.6 um layout and its eight bad floorplans fail; after the shared scan.tcl change of 68f214a releases 1.0 to 2.0 rebuilt to the same five filled DEFs
   * - L3
     - The plan's track budget came from the taller channel before the
       52% outline. At that outline the busiest cut already carried 55%
       (48.3% of M4, 64.8% of M6), which scales to about 66% in the part,
       and M6 alone to about 76%, beyond the router's 75%.
     - medium
     - The budget is written layer by layer from release 1.0's outline
       record, and the M6 strap pitch in the channel and the bus on M6
       over the banks are decided before the first placement.
     - The part's global route, and its track use at release 1.0's cuts
       (``make p3-channel``)
     - fixed and tested: the 4.32 um strap pitch was kept and the bus takes M6 over the banks; global routing left no gcell edge short of tracks, with at most 58.4% of M4 and 64.5% of M6 in the route guides at the cuts (*Chives-DBF Specification*, section 17.4); its 272 tracks over the derated capacity lie almost all at the bus stages' inner edges, as at release 1.0
   * - L4
     - The sign-off allows synthesized cells up to 1.5 times the cell
       ceiling, so 94,000 admits 141,000, and a four- or six-lane netlist
       passes.
     - medium
     - The ceiling keeps release 1.0's rule, twice the placed estimate,
       and the part's own targets check fails unless the package holds
       three lanes, the netlist exactly 8 banks and 3 step memories, and
       the synthesized count lies within 20% of 35,203.
     - ``make check-p3-part`` on the part's build, and ``make
       test-check-p3-part`` with release 1.3's four-lane package and
       netlist among its bad inputs
     - fixed and tested: the check passes with three lanes, 11 macros and 34,040 cells (-3.3%), and its 12 bad inputs fail, release 1.3's package and netlist among them
   * - L5
     - The 256x64 bank is 16.72 x 42 um with every pin on its x = 0 edge,
       so an upright bank faces east or west and cannot face the channel.
     - minor
     - Each bank's pins face the lane region that it feeds, and each
       bank's orientation is stated.
     - The part's floorplan check of bank orientations, and its bad
       floorplan with ``u_ckpt_b1_s0`` turned
     - fixed and tested: columns 0 and 1 stand MY and R180 with pins east, columns 2 and 3 R0 and MX with pins west; the check passes and the turned bank fails


8 Release 4.0 review
====================

Release 4.0 is release 1.3's function at 941 ps in release 1.3's slot with
its peak-workload power at most 56.0 mW. The plan (a base layout of the
grade's own flow, a breakdown of its power by class, then clock gating,
the clock tree, sizing and hold, and RTL last, each judged by the power
report at the first stage where its saving exists) was reviewed against
the requirements, the limits and release 1.3's power run. The faults
found are below; their IDs P1 to P4 are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 23 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The breakdown by unit cannot be read from names. The netlist is
       flat, and only registers, clock gates, tree, hold and spare cells
       keep readable names; release 1.3's combinational cells are
       ``_49160_`` and the like, so no lane or tree gate can be classed,
       and an RTL change on a reason from the breakdown has no figure
       behind it.
     - serious
     - Each combinational cell goes to the unit of the registers in its
       fan-out cone, traced on the base layout's DEF; cones that reach
       several units are shared; the classes must add up to
       ``power_mw``.
     - scripts/power_breakdown.py on the base run (59.171 mW in 22
       classes, runs/release_4_0.rst section 2), and ``make
       test-lp-breakdown``: a register renamed out of every unit, a row
       that the DEF lacks, a register without clock activity and a cut
       row each fail
     - fixed and tested
   * - P2
     - The base was to be release 1.3's layout, which release 4.0 does
       not build. Release 4.0 runs release 2.0's flow at 941 ps, never run
       at that period, whose logic power differs by a few tenths of a
       milliwatt, and clocks are ideal at placement.
     - medium
     - A base run of release 4.0's own flow with no measure, through a
       sign-off power run; savings counted from it; clock measures judged
       after the tree.
     - The base's sign-off run at a6fcba0 (59.171 mW, 0.21 mW above
       release 1.3) and its breakdown; each measure's flow report at
       5_2_cts or the filled layout against it (runs/release_4_0.rst
       sections 1 to 4)
     - fixed and tested
   * - P3
     - A unit miter with k-induction cannot close on held registers: two
       copies whose held state differs agree at the ports for any number
       of idle cycles, so the step stays open at every depth.
     - medium
     - Each changed unit is proved by the equivalence checker against
       release 1.3's RTL of that unit, register by register with clock
       gates as enables, with a bad copy that must fail; registers that
       cannot be paired are left to a proof that lets them merge.
     - ``make lp-unit-equivalence`` (mac_lane and rot_lane in each of the
       four lanes: each RTL proved against its netlist, where release
       1.3's operand copies merge with the registers that they copy, then
       the netlists register by register) and ``make
       test-lp-unit-equivalence`` (a MAC lane with the valid term out of
       the gates' enable and a rotation lane with a wrong product operand
       fail in every lane)
     - fixed and tested
   * - P4
     - The utilization band was to come from the first routed layout,
       before the measures that lower area; 0.5% of the core is 135 um2,
       about what gating, downsizing and fewer buffers remove.
     - medium
     - The band is fixed once, from the layout on which the chosen
       measures stand and before the sign-off with ``--record``, with its
       reason.
     - lowpower/settings.tcl and lowpower/lowpower.mk at 139eaad (48.9%
       placed, 50.8% filled; bands 47.9 to 49.9, 49.8 to 51.8 and 50.3
       to 51.3%), the targets check of ``make lp-checks``
     - fixed and tested: release 2.0's bands failed on this layout (48.9% against 49.3 to 51.3%); the new ones pass

9 Status of the checks
======================

The model checks have been run: model/check_error.py passes with -54.8 dB
and fails on both bad formats, and model/test_model.py passes
(runs/weight_error.rst). The testbench runs, the sign-off checks and the
layout checks named above are listed as the coverage of each finding, and
their results are recorded in runs/ as they are made. A finding whose check
has not run yet is open.

The checks of E1 to E4 and R1 to R6 ran in the sign-off of the release 1.1
change at commit 8c91242 and again in its release run (*Release 1.1:
full-scale flags as a change*). ``test=fullscale`` passed on the patched
RTL, on the resynthesized netlist and on the final netlist, the frozen,
equivalence and slack checks passed, and the change stage stopped on the
patch list without the read data change. R4's sweep relies on the
configuration transfer repeating every three ``ring_clk`` cycles to meet the
clear's edge exactly; a change of that period would make it miss the edge
without failing.

The checks of S1 to S4 ran on the layout of release 1.2: the sign-off run
with ``--record`` at d8f16df, ``make spares-inventory``, ``make
test-spares-inventory`` and nine DRC draws counted by
``scripts/drc_windows.py --cells`` (runs/spares_eco.rst).

The checks of N1 to N4 ran on the layout of release 1.3: the sign-off run
with ``--record`` at 332bbe6, ``make overflow-inventory`` and its bad inputs,
``make check-overflow-wires`` and its bad layouts, ``make check-overflow-db``
and its bad case, the GDS layer list, and three DRC draws counted by
``scripts/drc_windows.py --boxes --cells`` (runs/overflow_eco.rst).

The checks of V1 to V5 ran on the layout of release 2.0: its sign-off run
with ``--record``, ``make g2-checks``, ``make g2-views``, ``make g2-chip``
and the path class reports of its first placement and final layout
(runs/release_2_0.rst).

The checks of W1 to W5 ran on release 2.0's patched bench and RTL: ``make
test-g2-bench-align``, ``make check-g2-bench-sums`` and ``make
test-g2-bench-sums``, and the sign-off runs of release 2.0 with the patched
bench (runs/release_2_0.rst, section 3).

The checks of L1 to L5 of section 7 ran on the three-lane part's first
full pass at 223.6 x 111.8 um: the part's floorplan check with its eight
bad floorplans, ``make p3-channel``, ``make check-p3-part`` and ``make
test-check-p3-part``, with the rebuild of releases 1.0 to 2.0 after the
shared scan.tcl change of 68f214a. The part's sign-off runs are recorded in
runs/release_3_0.rst. The part is signed off as release 3.0 at 00984db,
on the same layout, with its die area as a goal of its limits.

