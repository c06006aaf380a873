==========================================
Chives-DBF Receive Beam Combiner Slice
==========================================

-----------------------
Releases
-----------------------

``chives_dbf`` is handed to chip integration as a flat hard block in
releases. Releases 1.0 to 1.3 are the 1.0625 GHz part, with ``core_clk`` at
941 ps. Release 1.0 is built from the RTL, and each later 1.x release is a
change of the routed layout of the release before it, so the ports, pins,
pin order and outline stay those of release 1.0. Release 2.0 is the
1.125 GHz grade, a new base-layer revision in release 1.3's slot,
release 3.0 is the three-lane part on an outline of its own, and release
4.0 is the 1.0625 GHz grade again, a new base-layer revision in release
1.3's slot that draws 4.9% less power on the peak workload, short of its
power goal, and is not signed off. The run that
made each figure is named beside it, and the run records are in runs/.


1 Release 4.0
=============

1.1 Change and sign-off
-----------------------

Release 4.0 is release 1.3's function at 941 ps, synthesized and laid out
again in release 1.3's slot (outline, pins, pin order, bumps), with its
peak-workload power at most 56.0 mW, which its limits hold as a goal
(signoff/chives_dbf_lowpower.limits.toml). The power is that of the span
of the workload in which every lane is busy (*Chives-DBF Specification*,
section 11.3). Its IDCODE is release 1.3's ``0x1DB40001``, its bench
release 2.0's, unchanged. The measures, each chosen from a breakdown by
class of a base layout with no measure and judged first with the flow's
own power report (runs/release_4_0.rst, sections 2 to 4), are:

- a clock gate per beam on the MAC lanes' accumulators, which open only on
  the slots that clear or add to that beam, and the removal of the MAC
  and rotation lanes' operand copies (lowpower/rtl.patch, proved against
  release 1.3's units by ``make lp-unit-equivalence``);
- the kit's delay cells for hold repair behind the tree;
- sink clusters of 40 registers within 50 um in the clock tree;
- placement and repair that price the workload's port traffic.

Clock gating inferred by synthesis from the existing enables, power
recovery on the routed database, slack spent on area, a power weight in
synthesis, smaller tree buffers, larger clusters, a wider skew and
smaller SRAM clock buffers were tried and not kept; their figures are in
runs/release_4_0.rst, section 4.

The layout is that of commit b146b41 (filled DEF 051b7d16). Its run with
``--record`` at 448f253 ended in SIGNOFF FAIL on the goals alone: 58.315
mW over the busy span against at most 56.0, with every other check
passing (runs/excerpts/signoff_window_lowpower_448f253.txt). Release 4.0
is therefore not signed off, and ``chives_dbf_lowpower:goals:power_mw``
stands in signoff/pending with the figure and its cause; with it, the run
at c8bd3ee ended in SIGNOFF OPEN
(runs/excerpts/signoff_window_lowpower_open_c8bd3ee.txt). The lanes' logic
works on every slot inside the span, and the measures that were left
moved the power by 0.2 mW or less each, against the 2.32 mW asked
(runs/power_window.rst, section 4). Every own check of release 2.0 passed
on the same layout (section 1.2), the drop and the breakdown on the
busy-span run.

1.2 Figures
-----------

Release 4.0's figures against release 1.3's. The power and drop figures
of both come from their runs with ``--record`` over the busy span
(release 1.3 at b67502d, release 4.0 at 448f253) and the own checks on
those runs; the others from release 4.0's run with ``--record`` at
139eaad and its own checks on the same layout (runs/release_4_0.rst,
section 8), which the later run repeated.

==================================  ===================  ===================  ==============================  ========
Target                              Release 1.3          Release 4.0          Source                          Status
==================================  ===================  ===================  ==============================  ========
Workload power, busy span           61.333 mW            58.315 mW            sign-off power                  not met
                                                         (at most 56.0)
Logic (power less SRAMs and nets)   33.181 mW            30.202 mW            make lp-breakdown               recorded
Setup at SS                         +23.1 ps             +22.3 ps             sign-off slack                  met
Hold at SS and FF                   +32.4, +11.3 ps      +32.0, +12.8 ps      sign-off slack                  met
Shift setup                         +716.0 ps            +682.7 ps            sign-off slack                  met
Worst port at the chip's budget     +61.5 ps             +69.2 ps             make lp-chip                    met
                                    (smp_valid)          (smp_first)
Clock-pin slew at SS                -                    38.5 ps              make lp-checks                  met
Static drop at 1x                   1.000%, 0.840%       0.947%, 0.795%       sign-off ir                     met
Static drop at 1.25x                1.17%, 0.97%         1.115%, 0.938%       make drop-125 (release 1.0's    met
                                    (1.0's layout)                            layout), make lp-drop
Die area                            27,754 um2           27,754 um2           sign-off goals                  met
Utilization (band 50.3 to 51.3%)    52.4%                50.8%                make lp-checks                  met
SLVT share                          12.4%                9.6%                 make lp-checks                  met
Scan chains                         1,157 to 1,166, 66   1,102 or 1,103, 66   make lp-checks                  met
Coverage, mutants                   99.5%, 95.9%;        99.5%, 95.9%;        sign-off coverage, mutants      met
                                    96.7%, 95%           90%, 95%
DRC                                 0 in 3 draws over    0 in 16 draws over   sign-off drc, make              met, five
                                    every change         212 of 217 windows   lp-drc-windows                  windows not
                                                         with cells                                           drawn
Cells from synthesis                42,837               40,966               sign-off size                   recorded
==================================  ===================  ===================  ==============================  ========

.. image:: ../runs/chives_dbf_lowpower.png

The picture shows release 4.0's filled layout at 139eaad (``make
lp-picture``): SLVT cells in red, LVT in blue, RVT in grey and the spare
groups in green.

1.3 Caveats
-----------

The power goal is missed by 2.32 mW over the busy span, so release 4.0
is not signed off (section 1.1). Between otherwise equal trial runs the
flow's power report moved by up to 0.2 mW. The power is that of the
zero-delay workload run at the typical corner, without glitches, and the
SRAM figures are the specification's. Mutant 13 (an accumulator gate's
enable stuck at 1) survives without a better test or a proof, mutant 97
is caught only by the own step read check, and the rotation lanes' logic
rose by 0.4 mW for the loads of the dropped copies. The unit proof takes the copy registers by the
equivalence checker's own free-register step, not by a miter with
invariants written here. Five of the 217 DRC windows with cells, at the
die's north and south edges, came up in none of the 16 draws, so 975
cells, about 40 of them logic cells, were not checked by the deck. The
scan chains are release 4.0's own, 448 flops
shorter than release 1.3's, so scan patterns must be generated again. All
of these are listed in runs/release_4_0.rst, section 10.

1.4 Hand-off
------------

Release 4.0 drops into release 1.3's slot with the same IDCODE; the chip
swaps the views (*Chives-DBF Integration Notes*, section 16).

=============================================================  ================================  ===========================================================
Deliverable                                                    Built by                          Where
=============================================================  ================================  ===========================================================
GDS                                                            ``make lp-gds`` (copied by        build/chives_dbf_lowpower/7_2_gds.gds,
                                                               ``make lp-views``)                build/chives_dbf_lowpower/views/chives_dbf.gds
Final netlist with scan and BIST, with and without supply      ``make lp-views``                 build/chives_dbf_lowpower/views/ (the file names of
pins, LEF, Liberty and SPEF per corner, SDC per mode at 941                                      release 1.0)
ps
Filled database                                                ``make lp-gds``                   build/chives_dbf_lowpower/7_1_fill.odb
Spare inventory                                                ``make lp-inventory``,            build/chives_dbf_lowpower/reports/spares_inventory.tsv,
                                                               ``make lp-inventory-file``        lowpower/inventory.tsv
Grid: straps per layer, via stacks, bump assignment            ``make lp-bumps``                 doc/power_grid_lowpower.rst, sections 1 to 3
Drop maps and bump currents at 1.25 times                      ``make lp-drop``                  runs/drop_vdd_125_lowpower.png,
                                                                                                 runs/drop_vss_125_lowpower.png,
                                                                                                 doc/power_grid_lowpower.rst, section 4
Power by class of the sign-off run                             ``make lp-breakdown``             build/signoff/chives_dbf_lowpower/power_classes.tsv
Chip-level session on the views at 941 ps                      ``make lp-chip``                  build/chives_dbf_lowpower/chip/chip_session.txt
Testbench of release 4.0, release 1.3's with                   ``make lp-src``                   build/chives_dbf_lowpower/src/tb/
grade_1125/tb.patch
Integration notes                                              written from the runs             doc/integration.rst, section 16
=============================================================  ================================  ===========================================================


2 Release 3.0
=============

2.1 Change and sign-off
-----------------------

Release 3.0 is the three-lane part of the slice, a cost-reduced part with
one lane and one step memory fewer than the four-lane part (*Chives-DBF
Specification*, section 17). Its function is release 1.3's
with ``LANES = 3``: one subcarrier every 11 cycles (96.6 M/s at 941 ps) and
a latency of 20 cycles, where the four-lane part gives 8 and 17. It has 11
SRAM macros (8 banks and 3 step memories), IDCODE ``0x0DB30001`` and a
13-bit MBIST_STATUS. Its die of 223.6 x 111.8 um (24,998 um2) is the 2:1
outline that 52% utilization gives, and it joined the part's limits as the
goal ``die_area_um2`` at most 25,050 um2. Pins keep release 1.3's sides
and order on a layout of their own, and the part has 8 bumps.

The part is built from rtl/ with release 1.1's and 1.3's RTL patches and
part_3lane/rtl.patch, synthesized at 941 ps and laid out by release 1.0's
stages with its own floorplan script and check, release 1.2's spare stage
and the routed hold stage of release 2.0's build. Its bench is release
1.3's with release 2.0's alignment patch and part_3lane/tb.patch (the
IDCODE). The first layout met setup and hold at sign-off, and it is the
released layout; no RTL change and no physical fix was needed. Its runs
are recorded in runs/release_3_0.rst.

The sign-off run with ``--record`` at 04c09e1, the first with the die goal,
ended in SIGNOFF PASS with 28 checks passed and the goals at 4 of 4 with
the die at 24,998 um2 (runs/excerpts/signoff_3lane_04c09e1.txt). The
default DRC draw and 17 seeded draws, chosen from 261 screened seeds,
checked 205 of the 206 windows that hold cells with no marker in a judged
rule. The one window left, of decap and filler cells between the south
banks, came up in no draw. The run with ``--release`` at 00984db ended in
SIGNOFF PASS with 29 checks passed, the record check among them
(runs/excerpts/release_3lane_00984db.txt), so release 3.0 is signed off
at 00984db. ``make signoff`` in a fresh clone of 00984db built and
signed off all six builds with SIGNOFF PASS and every own check in 116
minutes and exited with 0, with all six filled layouts byte-identical to
the signed-off builds (runs/excerpts/make_signoff_00984db.txt). The
sign-off's four surviving mutants are discussed in
runs/release_3_0.rst, section 8.3: mutants 1, 2 and 29 are proved
unobservable (``make p3-proof-mutants``), and mutant 98 is caught by the
own step read check.

2.2 Figures
-----------

The part's figures against the targets, with release 1.3's beside them,
are below. Release 3.0's come from its sign-off runs at 04c09e1 and
00984db, which gave the same figures, and from its own checks in ``make
signoff`` of a fresh clone of 00984db (``make signoff-3lane``), its power
and drop from its run with ``--record`` over the busy span at b67502d and
``make p3-drop`` on it. The figures of release 1.3 are those of section
4.2 and the README.

==================================  ============================  ==========================  ==========================  ==============================  ============
Target                              Limit                         Release 1.3                 Release 3.0                 Source                          Status
==================================  ============================  ==========================  ==========================  ==============================  ============
Setup at SS                         slack >= 0                    +23.1 ps                    +30.6 ps                    sign-off slack, 00984db         met
Hold at SS and FF                   slack >= 0                    +32.4 ps, +11.3 ps          +34.4 ps, +12.4 ps          sign-off slack, 00984db         met
Shift setup                         slack >= 0                    +716.0 ps                   +721.1 ps                   sign-off slack, 00984db         met
Worst port at the chip's budget     slack >= 0                    +61.5 ps (smp_valid)        +87.4 ps (smp_valid)        make p3-chip                    met
Clock-pin slew at TT                <= 60 ps                      27.6 ps                     31.8 ps                     sign-off clocks, 00984db        met
Static drop at 1x                   <= 2.4% per rail              1.000%, 0.840%              1.122%, 1.067%              sign-off ir, b67502d            met
Static drop at 1.25x                <= 3% per rail                1.17%, 0.97% (1.0's         1.298%, 1.312%              make p3-drop                    met
                                                                  layout)
Workload power                      none                          61.33 mW                    53.66 mW                    sign-off power, b67502d         recorded
Subcarrier rate                     at least 92 M/s               132.8 M/s (8 cycles)        96.6 M/s (11 cycles)        sign-off goals, 00984db         met
Latency over the interval           at most 10 cycles             9 (17 cycles)               9 (20 cycles)               sign-off goals, 00984db         met
Die area                            3.0: at most 25,050 um2       27,754 um2                  24,998 um2                  sign-off goals, 00984db         met
Utilization                         52% at RTL freeze             52.4%                       52.0%                       make p3-checks                  met
SLVT share                          <= 35% of cells               12.4%                       6.9%                        make p3-checks                  met
Bumps and feed points               50 um checkerboard            10, 90                      8, 72                       make p3-checks                  met
DRC                                 no marker in a judged rule    0 in 3 draws over every     0 in 18 draws over 205 of   sign-off drc, make p3-drc-      met, one
                                                                  change                      206 windows with cells      windows                         window not
                                                                                                                                                          drawn
LVS, equivalence                    every pin on its net; equal   7 of 7; equal               7 of 7; equal, scan_en at   sign-off lvs, equiv, rtl,       met
                                                                                              0                           00984db
Bench on RTL and netlists           every run passes              12 of 12, 24 of 24          12 of 12, 24 of 24          sign-off bench and gatesim,     met
                                                                                                                          00984db
Coverage, mutants                   90% lines and branches; 85%   99.5%, 95.9%; 96.7%, 95%    99.5%, 96.6%; 90%, 95%      sign-off coverage and mutants,  met
                                    and 70% caught                                                                        00984db
Scan chains                         9 chains flush                1,157 to 1,166, 66          989 or 990, 66              make p3-checks                  met
Cells                               about 53,000 at four lanes    42,837, 55,771 with taps    34,040, 46,189 with taps    synthesis, make p3-checks       recorded
==================================  ============================  ==========================  ==========================  ==============================  ============

.. image:: ../runs/chives_dbf_3lane.png

The picture shows release 3.0's filled layout at a7443ca (``make
p3-layout-picture``): SLVT cells in red, LVT in blue, RVT in grey and the
spare groups in green, with the banks at the north and south edges and the
bus stages at the ends of the channel between them.

2.3 Caveats
-----------

One of the 206 DRC windows that hold cells, in the channel between the
south banks of beams 2 and 3, came up in none of 261 seeded draws, so 199
decap and filler cells there were not checked by the deck; every other
cell was. Mutant 98 survives without a better test and is caught by the
own step read check, and the proofs for mutants 1, 2 and 29 assume the
functional mode, and for mutant 29 no BIST select while the sequencer is
active. Routed M6 use at the inner channel cuts is 70 to 71%, which leaves
little room for metal changes there. SRAM timing, power and drop rest on
typical-only macro views and are estimates. All of these are listed in
runs/release_3_0.rst, section 9.

2.4 Hand-off
------------

The hand-off of release 3.0 and the command that builds each part are
below. A chip holds either the four-lane part or this one, since both have
the module name ``chives_dbf`` (*Chives-DBF Integration Notes*, section
15).

=============================================================  ================================  ===========================================================
Deliverable                                                    Built by                          Where
=============================================================  ================================  ===========================================================
GDS                                                            ``make p3-gds`` (copied by        build/chives_dbf_3lane/7_2_gds.gds,
                                                               ``make p3-views``)                build/chives_dbf_3lane/views/chives_dbf.gds
Final netlist with scan and BIST, with and without supply      ``make p3-views``                 build/chives_dbf_3lane/views/ (the file names of release
pins, LEF, Liberty and SPEF per corner, SDC per mode at 941                                      1.0)
ps
Filled database                                                ``make p3-gds``                   build/chives_dbf_3lane/7_1_fill.odb
Spare inventory                                                ``make p3-inventory``,            build/chives_dbf_3lane/reports/spares_inventory.tsv,
                                                               ``make p3-inventory-file``        part_3lane/inventory.tsv
Grid: straps per layer, via stacks, 8-bump assignment          written by the power grid stage   doc/power_grid_3lane.rst, sections 1 to 3
Drop maps and bump currents at 1.25 times                      ``make p3-drop``                  runs/drop_vdd_125_3lane.png, runs/drop_vss_125_3lane.png,
                                                                                                 doc/power_grid_3lane.rst, section 4
Chip-level session on the views at 941 ps                      ``make p3-chip``                  build/chives_dbf_3lane/chip/chip_session.txt
Testbench of release 3.0, release 1.3's with                   ``make p3-src``                   build/chives_dbf_3lane/src/tb/
grade_1125/tb.patch and part_3lane/tb.patch
Integration notes                                              written from the runs             doc/integration.rst, section 15
=============================================================  ================================  ===========================================================


3 Release 2.0
=============

3.1 Change and sign-off
-----------------------

Release 2.0 is the 1.125 GHz speed grade. It is a new base-layer revision of
the block, closed with ``core_clk`` at 888 ps (1.125 GHz, rounded down) in
the func and mbist modes. The function is release 1.3's, and the IDCODE
stays ``0x1DB40001``. Release 2.0 drops into release 1.3's slot, with the
same 235.6 x 117.8 um outline, the same ports with the same pin shapes and
pin order, and the same bumps, so that chip integration only swaps the
views. Release 1.3 stays the 1.0625 GHz part. The grade's constraints,
implementation and checks are in *Chives-DBF Specification*, section 16,
and its runs in runs/release_2_0.rst.

Release 1.3's patched RTL was synthesized at 888 ps and laid out by release
1.0's stages, with release 1.3's pin table and release 1.2's spare stage.
The first run met setup and hold at sign-off, so it is the release layout,
and no RTL patch and no physical fix was needed. The sign-off
configuration is signoff/chives_dbf_1125.toml, which includes the grade's
locked limits, and its frozen table on release 1.3's filled layout keeps
ports, pins, pin order and outline.

The first sign-off run with ``--record``, at 9b24fb7, ended in SIGNOFF
OPEN: every timing, layout, power, drop and equivalence check passed, but
release 1.3's bench failed its ``test=overflow`` run at 888 ps on the RTL
that passes it at 941 ps (runs/excerpts/signoff_1125_9b24fb7.txt), and the
run with ``--release`` at 977db7e failed on the same open items. The
bench's set-against-clear trials aligned the CLEAR frame on a window of
the core period at the ring edge of its data byte, while the CLEAR crosses
into the core domain 20 ns later, so at 888 ps the CLEAR's edge moved by
one between the search and the final trial. The RTL is right, so the
bench was corrected for release 2.0 and the design was not: release 2.0
applies a patch of its own, grade_1125/tb.patch, to a copy of release
1.3's bench, and its design file, sign-off and own checks read that copy.
The trials now take the core edge before the CLEAR's launch as their
reference and use only launches at least 50 ps from a core edge, and
load-error-only trials on the final trial's launch phase tell misalignment
from a set-against-clear fault; every expectation is release 1.3's
(*Chives-DBF Specification*, section 16.4). The patched bench passes both
trials at 20 periods from 0.85 to 1.0 ns, two RTL copies with a flag's
clear before its set fail it at 888 and 941 ps, and release 1.3's bench
stays byte-identical through release 2.0's build (runs/release_2_0.rst,
section 3).

The sign-off run with ``--record`` at b2886ea, on the patched bench, ended
in SIGNOFF PASS with 29 checks passed: all twelve bench runs, 24 of 24
gate runs, coverage of 99.5% of lines and 95.9% of branches, 29 of 30 and
19 of 20 mutants caught, and the same timing, layout, power and drop
figures as at 9b24fb7 (runs/excerpts/signoff_1125_b2886ea.txt). Its own
checks passed with ``make g2-checks`` at the same commit. The run with
``--release`` at 445ccca ended in SIGNOFF PASS with 30 checks passed, the
record check among them (runs/excerpts/release_1125_445ccca.txt), so
release 2.0 is signed off at 445ccca. ``make signoff`` in a fresh clone of
445ccca built and signed off releases 1.0 to 1.3 and 2.0 with SIGNOFF PASS
and every own check in 87 minutes and exited with 0, with all five filled
layouts and release 1.3's bench byte-identical to the signed-off builds
(runs/excerpts/make_signoff_445ccca.txt). The two mutants that survive, as in
release 1.3's sign-off, are discussed in runs/release_2_0.rst, section 3.5.

3.2 Figures
-----------

Release 2.0's figures against every target, with release 1.3's beside
them, are in the README's target table, and against release 1.3 in detail
in runs/release_2_0.rst, section 4. The path classes of its first
placement and of its final layout, the port register paths of both, and
the 16 DRC draws that together check every window with cells are in the
same record. Its drop maps at 1.25 times its own workload power are
runs/drop_vdd_125_1125.png and runs/drop_vss_125_1125.png, and its bump
currents are in *Chives-DBF Power Grid*, section 4.

.. image:: ../runs/chives_dbf_1125.png

The picture shows release 2.0's filled layout at 9b24fb7 (``make
g2-picture``): SLVT cells in red, LVT in blue, RVT in grey, the spare
groups in green and the SRAMs in dark grey.

3.3 Hand-off
------------

The hand-off of release 2.0 and the command that builds each part are
below. ``make signoff`` builds releases 1.0, 1.1, 1.2 and 1.3, release 2.0
and then release 3.0, the three-lane part, and runs the sign-off of all
six.

=============================================================  ================================  ===========================================================
Deliverable                                                    Built by                          Where
=============================================================  ================================  ===========================================================
GDS                                                            ``make g2-gds`` (copied by        build/chives_dbf_1125/7_2_gds.gds,
                                                               ``make g2-views``)                build/chives_dbf_1125/views/chives_dbf.gds
Final netlist, with and without supply pins, LEF, Liberty and  ``make g2-views``                 build/chives_dbf_1125/views/ (the file names of release
SPEF per corner, SDC per mode at 888 ps                                                          1.0)
Filled database                                                ``make g2-gds``                   build/chives_dbf_1125/7_1_fill.odb
Pin table of the slot                                          ``make g2-pins``,                 grade_1125/slot_pins.txt
                                                               ``make check-g2-pins``
Spare inventory                                                ``make g2-inventory``,            build/chives_dbf_1125/reports/spares_inventory.tsv,
                                                               ``make g2-inventory-file``        grade_1125/inventory.tsv
Drop maps and bump currents at 1.25 times                      ``make g2-drop``                  runs/drop_vdd_125_1125.png, runs/drop_vss_125_1125.png,
                                                                                                 doc/power_grid.rst, section 4
Chip-level session on the views at 888 ps                      ``make g2-chip``                  build/chives_dbf_1125/chip/chip_session.txt
Testbench of release 2.0, release 1.3's with                   ``make g2-src``                   build/chives_dbf_1125/src/tb/
grade_1125/tb.patch
Integration notes                                              written from the runs             doc/integration.rst, section 14
=============================================================  ================================  ===========================================================


4 Release 1.3
=============

4.1 Change and sign-off
-----------------------

Release 1.3 is commit 3677743, the current hand-off of the 1.0625 GHz part.
It changes the overflow rule of the sample staging and the IDCODE version
field of release 1.2 in metal only, with five of release 1.2's spare cells
and new wiring on M1 to M4, by the scripted stage of *Chives-DBF
Specification*, section 15. A beat without ``smp_first`` at k = 4,095 still
sets ``overflow`` by its sticky and clear rules, but it is discarded without
a beam and without a change of k, and the sample staging resynchronises on
the next beat with ``smp_first`` (*Chives-DBF Specification*, section 5.3).
The IDCODE becomes ``0x1DB40001``.

No cell was created, moved, resized or removed, fill stayed as release 1.2
placed it, and M5 to M9 with V4 to V9 are release 1.2's, so the six masks of
M2, M3, M4, V1, V2 and V3 are remade. The patch list is
eco/overflow/patch_list.txt, and the RTL, bench and model changes are
patches in eco/overflow/ applied after release 1.1's. The change is
recorded in runs/overflow_eco.rst.

The sign-off configuration is signoff/chives_dbf_overflow.toml. It reads
release 1.3's patched RTL, resynthesized netlist and bench, and it has a
frozen table on release 1.2's filled layout that keeps ports, pins, pin
order, outline, base layers and clock tree and holds M5 to M9 and V4 to V9,
with goals of no cell changed and 15 nets rerouted. The sign-off run with
``--record`` at 332bbe6 ended in SIGNOFF PASS with 29 checks
(runs/excerpts/signoff_overflow_332bbe6.txt), and three DRC draws together
checked every window with a changed wire or a used spare. The release run at
3677743 (``signoff run signoff/chives_dbf_overflow.toml --release``)
repeated the sign-off with the release bars and the record check, and ended
in SIGNOFF PASS with 30 checks passed and nothing open
(runs/excerpts/release_overflow_3677743.txt). ``make signoff`` in a fresh
clone of 1ee035b built releases 1.0 to 1.3 and signed off all four with
SIGNOFF PASS, own checks, inventories, mask list and views included, in 62
minutes, with filled layouts byte-identical to those runs
(runs/excerpts/make_signoff_1ee035b.txt).

4.2 Figures
-----------

The figures of release 1.3 against release 1.2's are below.

==================================================  ========================  ===================  ====================  ==============================  ========
Target                                              Limit                     Release 1.2          Release 1.3           Source                          Status
==================================================  ========================  ===================  ====================  ==============================  ========
Setup at SS                                         slack >= 0                +23.1 ps             +23.1 ps              sign-off slack, 332bbe6         met
Hold at FF and SS                                   slack >= 0                +11.3 ps, +32.4 ps   +11.3 ps, +32.4 ps    sign-off slack, 332bbe6         met
Shift setup                                         slack >= 0                +716.0 ps            +716.0 ps             sign-off slack, 332bbe6         met
Sample input paths, setup at SS                     slack >= 0                count_k[4] +98.2 ps  count_k[4] +96.4 ps   sign-off slack, 332bbe6,        met
                                                                                                                         runs/overflow_eco.rst
Sample input paths, hold at FF                      slack >= 0                resync +38.8 ps      resync +24.4 ps       sign-off slack, 332bbe6         met
Clock-pin slew at TT                                <= 60 ps                  27.6 ps              27.6 ps               sign-off clocks, 332bbe6        met
Static drop at 1x                                   <= 2.4% per rail          1.000%, 0.840%       1.000%, 0.840%        sign-off ir, b67502d            met
                                                                                                   (estimates)
Workload power                                      none                      61.33 mW             61.33 mW              sign-off power, b67502d         recorded
Frozen start                                        ports, pins, pin order,   n/a                  0 changes in 17       sign-off frozen, 332bbe6        met
                                                    outline, base layers,                          items, no exception
                                                    clock tree, M5 to M9 and
                                                    V4 to V9
Cells added, removed, resized, moved                0 each (set before the    562, 0, 0, 0         0, 0, 0, 0            sign-off goals, 332bbe6         met
                                                    sign-off run)
Nets rerouted                                       <= 15, the patch list's   139                  15                    sign-off goals,                 met
                                                    count                                                                make check-overflow-wires,
                                                                                                                         332bbe6
Held nets                                           every net outside the     n/a                  57,521 nets           make check-overflow-wires,      met
                                                    patch list as release                          unchanged, new wires  332bbe6
                                                    1.2                                            on M1 to M4 only
Masks remade                                        M1 to M4 and V1 to V3 at  n/a                  M2, M3, M4, V1, V2,   make overflow-masks,            met
                                                    most                                           V3                    eco/overflow/masks_changed.txt
Spare reach over free spares                        2 flops and 8 gates       at least 2 and 14    at least 2 and 14,    make overflow-inventory,        met
                                                    within 20 um of each                           no unit below         332bbe6
                                                    control unit register
Spare dont_touch                                    every free spare, tie     562 cells, 66 nets   557 cells, 66 nets    make check-overflow-db,         met
                                                    cell and tie net                                                     332bbe6
Equivalence of the final netlist                    equal to the              equal, scan_en at 0  equal, scan_en at 0   sign-off equiv and rtl,         met
                                                    resynthesized netlist                                                make overflow-equivalence,
                                                    and the patched RTL                                                  332bbe6
Bench on the final netlist, test=overflow included  passes                    24 of 24             24 of 24              sign-off gatesim, 332bbe6       met
Coverage, mutants                                   90% lines and branches,   99.5%, 95.9%; 100%,  99.5%, 95.9%; 96.7%,  sign-off coverage and           met
                                                    85% and 70% caught        95%                  95%                   mutants, 332bbe6
DRC                                                 no marker                 0 in 9 draws over    0 in 3 draws over     sign-off drc, 332bbe6,          met
                                                                              every spare          every changed wire    runs/overflow_eco.rst
                                                                                                   and used spare
Subcarrier rate, latency                            as release 1.0            132.8 M/s, 9 cycles  132.8 M/s, 9 cycles   sign-off goals, 332bbe6         met
==================================================  ========================  ===================  ====================  ==============================  ========

No worst figure moved. The endpoints that moved by more than 1 ps, all on
the changed paths or beside the new 47 um wire, are listed with their
causes in runs/overflow_eco.rst, section 3.

.. image:: ../runs/chives_dbf_overflow.png
   :alt: Release 1.3 metal change

The picture shows the five used spares (green) and the wires that the
change added (magenta) and cut (orange) on release 1.2's standard cells
(light grey) and banks (dark grey) (``make overflow-picture``). The spares
of g28 stand beside the sample staging with the 47 um branch south to the
overflow register, and the spare of g23 beside the TAP.

4.3 Hand-off
------------

The hand-off of release 1.3 and the command that builds each part are
below. ``make signoff`` builds releases 1.0, 1.1, 1.2 and 1.3 in turn and
signs off all four.

=============================================================  ================================  ===========================================================
Deliverable                                                    Built by                          Where
=============================================================  ================================  ===========================================================
GDS                                                            ``make overflow-gds`` (copied     build/chives_dbf_overflow/7_2_gds.gds,
                                                               by ``make overflow-views``)       build/chives_dbf_overflow/views/chives_dbf.gds
Masks to remake: M2, M3, M4, V1, V2, V3                        ``make overflow-masks``,          build/chives_dbf_overflow/reports/masks_changed.txt,
                                                               ``make overflow-masks-file``      eco/overflow/masks_changed.txt
Patch list                                                     written by hand from release      eco/overflow/patch_list.txt
                                                               1.2's netlist and the patched
                                                               RTL
Final netlist, LEF, Liberty and SPEF per corner, SDC per mode  ``make overflow-views``           build/chives_dbf_overflow/views/ (the file names of release
                                                                                                 1.0)
Filled database                                                ``make overflow-fill``            build/chives_dbf_overflow/7_1_fill.odb
Spare inventory over free spares                               ``make overflow-inventory``,      build/chives_dbf_overflow/reports/spares_inventory.tsv,
                                                               ``make overflow-inventory-file``  eco/overflow/inventory.tsv
Chip-level session on the views                                ``make overflow-chip``            build/chives_dbf_overflow/chip/chip_session.txt
Integration notes                                              written from the runs             doc/integration.rst, section 13
=============================================================  ================================  ===========================================================


5 Release 1.2
=============

5.1 Change and sign-off
-----------------------

Release 1.2 is commit 04b984d. It adds 31 groups of spare cells, 562 cells
with their ties, to release 1.1's hold-repaired routed database, by the
scripted stage of *Chives-DBF Specification*, section 14, so that a later
change can be made in metal only once the chip freezes the base layers.
Every spare input is tied to its idle level and every output is open, and
no spare is on a clock tree or a scan chain. No released cell moved, was
resized or was removed, and no hold buffer was added. The function, ports,
pins, outline, scan chains and every cell of release 1.1 stay as they are.
The change is recorded in runs/spares_eco.rst.

The sign-off configuration is signoff/chives_dbf_spares.toml, with release
1.1's patched RTL and resynthesized netlist, a frozen table on release
1.1's database that keeps ports, pins, pin order, outline, placement, logic
and clock tree, and goals set before the layout run. The sign-off run with
``--record`` at d8f16df ended in SIGNOFF PASS
(runs/excerpts/signoff_spares_d8f16df.txt), and nine DRC draws together
checked every spare and tie cell. The release run at 04b984d (``signoff run
signoff/chives_dbf_spares.toml --release``) repeated the sign-off with the
release bars and the record check, and ended in SIGNOFF PASS with 30 checks
passed and nothing open (runs/excerpts/release_spares_04b984d.txt).
``make signoff`` in a fresh clone of f3b5b2a built releases 1.0, 1.1 and
1.2 and signed off all three with SIGNOFF PASS, own checks, spare
inventory, ``dont_touch`` check and views included, in 51 minutes, with
filled layouts byte-identical to those runs
(runs/excerpts/make_signoff_f3b5b2a.txt). The first such run, of e62d51f,
is in runs/excerpts/make_signoff_e62d51f.txt.

5.2 Figures
-----------

The figures of release 1.2 against release 1.1's are below.

===================================  =======================  ===================  ====================  ===========================  ========
Target                               Limit                    Release 1.1          Release 1.2           Source                       Status
===================================  =======================  ===================  ====================  ===========================  ========
Setup at SS                          slack >= 0               +23.1 ps             +23.1 ps              sign-off slack, d8f16df      met
Hold at FF and SS                    slack >= 0               +11.3 ps, +32.4 ps   +11.3 ps, +32.4 ps    sign-off slack, d8f16df      met
Shift setup                          slack >= 0               +716.0 ps            +716.0 ps             sign-off slack, d8f16df      met
Clock-pin slew at TT                 <= 60 ps                 27.6 ps              27.6 ps               sign-off clocks, d8f16df     met
Static drop at 1x                    <= 2.4% per rail         1.000%, 0.840%       1.000%, 0.840%        sign-off ir, b67502d         met
                                                                                   (estimates)
Workload power                       none                     61.33 mW             61.33 mW (spares      sign-off power, b67502d      recorded
                                                                                   0.35 uW leakage,
                                                                                   Liberty at TT)
Frozen start                         ports, pins, pin order,  n/a                  0 changes, spares     sign-off frozen, d8f16df     met
                                     outline, placement,                           excepted
                                     logic, clock tree
Cells added                          <= 572 (set before the   182                  562, no hold buffer   sign-off goals, d8f16df      met
                                     run)
Nets rerouted                        <= 240 (set before the   357                  139 (66 tie nets)     sign-off goals, d8f16df      met
                                     run)
Spare reach, every placed cell       a group within 40 um     n/a                  25.2 um worst         make spares-inventory,       met
                                                                                                         d8f16df
Spare reach, control unit registers  2 flops (TAP: reset      n/a                  at least 2 and 14     make spares-inventory,       met
                                     flops) and 8 gates                                                  d8f16df
                                     within 20 um
Spare ties, kinds, chains, clocks    inputs at idle levels,   n/a                  1,178 inputs tied, 0  make spares-inventory,       met
                                     outputs open, no barred                       faults                d8f16df
                                     kind
Spare dont_touch                     every spare, tie cell    n/a                  562 cells, 66 nets    make check-spares-db,        met
                                     and tie net                                                         make signoff of f3b5b2a
Equivalence of the final netlist     equal to the             equal, scan_en at 0  equal, scan_en at 0   sign-off equiv and rtl,      met
                                     resynthesized netlist                                               make spares-equivalence,
                                     and the patched RTL                                                 d8f16df
Bench on the final netlist           passes                   24 of 24             24 of 24              sign-off gatesim, d8f16df    met
DRC                                  no marker                0 in 4 draws over    0 in 9 draws over     sign-off drc, d8f16df,       met
                                                              every added cell     every spare and tie   runs/spares_eco.rst
                                                                                   (59 tiles)
Utilization                          none for a change        52.1%                52.4%                 make spares-checks, d8f16df  recorded
Subcarrier rate, latency             as release 1.0           132.8 M/s, 9 cycles  132.8 M/s, 9 cycles   sign-off goals, d8f16df      met
===================================  =======================  ===================  ====================  ===========================  ========

No figure of setup, hold or slew at SS or FF moved by more than 1 ps. Four
port figures at TT moved by 2 ps because the sign-off picked another
reference clock pin of equal standing (runs/spares_eco.rst, section 2).

The inventory of the groups is eco/spares/inventory.tsv, generated from the
final layout by eco/spares/inventory.py, which also lists the free spares
nearest a cell or point for a later change::

   python3 eco/spares/inventory.py nearest --def build/chives_dbf_spares/7_1_fill.def --lef LEF... --cell NAME

.. image:: ../runs/chives_dbf_spares.png
   :alt: Spare groups of release 1.2

The picture shows the spare groups (``make spares-picture``) on release
1.1's standard cells (light grey) and the banks (dark grey). The 21 grid
groups are red, the 6 control groups blue and the 4 TAP groups, each with a
reset-capable flop, green.

5.3 Hand-off
------------

The hand-off of release 1.2 and the command that builds each part are
below. ``make signoff`` builds release 1.0, then release 1.1 and then
release 1.2, and signs off all three.

=============================================================  ==============================  =========================================================
Deliverable                                                    Built by                        Where
=============================================================  ==============================  =========================================================
GDS                                                            ``make spares-gds`` (copied by  build/chives_dbf_spares/7_2_gds.gds,
                                                               ``make spares-views``)          build/chives_dbf_spares/views/chives_dbf.gds
Final netlist, LEF, Liberty and SPEF per corner, SDC per mode  ``make spares-views``           build/chives_dbf_spares/views/ (the file names of release
                                                                                               1.0)
Filled database, the start of a later metal-only change        ``make spares-fill``            build/chives_dbf_spares/7_1_fill.odb
Spare inventory                                                ``make spares-inventory``,      build/chives_dbf_spares/reports/spares_inventory.tsv,
                                                               ``make spares-inventory-file``  eco/spares/inventory.tsv
Chip-level session on the views                                ``make spares-chip``            build/chives_dbf_spares/chip/chip_session.txt
Integration notes                                              written from the runs           doc/integration.rst, section 12
=============================================================  ==============================  =========================================================


6 Release 1.1
=============

6.1 Change and sign-off
-----------------------

Release 1.1 is commit 2f73d20. It adds four sticky full-scale flags, one
for each beam, in the ring register FULLSCALE at address 0x05, cleared by
CLEAR bit 2, as a functional change of release 1.0's routed layout. It adds
182 cells, moves or removes none, and keeps the ports, pins and outline.
The layout is built from release 1.0's hold-repaired routed database by
the scripted change stage of *Chives-DBF Specification*, section 13, with
the RTL and testbench changes as patches in eco/fullscale/. The change and
its figures are in runs/fullscale_eco.rst.

The sign-off configuration is signoff/chives_dbf_fullscale.toml, with the
same locked limits, a frozen table on release 1.0's database and goals of
its own. The sign-off run with ``--record`` at 8c91242 ended in SIGNOFF
PASS (runs/excerpts/signoff_fullscale_8c91242.txt). The release run at
2f73d20 (``signoff run signoff/chives_dbf_fullscale.toml --release``)
repeated it with the release bars, and ended in SIGNOFF PASS with nothing
open (runs/excerpts/release_fullscale_2f73d20.txt). ``make signoff`` in a
fresh clone of ecea931 built both releases and signed off both with SIGNOFF
PASS, own checks and views included, with layouts byte-identical to those
runs (runs/excerpts/make_signoff_ecea931.txt).

6.2 Figures
-----------

The figures of release 1.1 against release 1.0's are below.

================================  =======================  ===================  ====================  ===========================  ========
Target                            Limit                    Release 1.0          Release 1.1           Source                       Status
================================  =======================  ===================  ====================  ===========================  ========
Setup at SS                       slack >= 0               +23.1 ps             +23.1 ps              sign-off slack, 8c91242      met
Hold at FF and SS                 slack >= 0               +13.1 ps, +32.4 ps   +11.3 ps, +32.4 ps    sign-off slack, 8c91242      met
Shift setup                       slack >= 0               +716.0 ps            +716.0 ps             sign-off slack, 8c91242      met
Clock-pin slew at TT              <= 60 ps                 27.0 ps              27.6 ps               sign-off clocks, 8c91242     met
Static drop at 1x                 <= 2.4% per rail         1.000%, 0.840%       1.000%, 0.840%        sign-off ir, 3e09f20         met
                                                                                (estimates)
Workload power                    none                     61.31 mW             61.33 mW              sign-off power, 3e09f20      recorded
Frozen start                      ports, pins, pin order,  n/a                  0 changes, 0 cells    sign-off frozen, 8c91242     met
                                  outline, placement                            moved or removed
Cells added                       <= 220 (set before the   n/a                  182                   sign-off goals, 8c91242      met
                                  run)
Nets rerouted                     <= 600 (set before the   n/a                  357                   sign-off goals, 8c91242      met
                                  run)
Equivalence of the final netlist  equal to the             n/a                  equal, scan_en at 0   sign-off equiv and rtl,      met
                                  resynthesized netlist                                               make fullscale-equivalence,
                                  and the patched RTL                                                 8c91242
DRC of the added cells            every added cell in a    n/a                  182 of 182 in 4       sign-off drc,                met
                                  checked window                                draws (default, 33,   runs/fullscale_eco.rst
                                                                                25, 26)
Scan, 9 chains                    chains flush             1,157 to 1,158 and   chain 5 1,166, chain  make fullscale-checks        met
                                                           60                   8 66, others
                                                                                unchanged
Coverage                          90% lines and branches   99.5%, 95.9%         99.46%, 95.92%        sign-off coverage, 8c91242   met
Mutants                           85% and 70% caught       100%, 95%            100%, 95%             sign-off mutants, 8c91242    met
Subcarrier rate, latency          as release 1.0           132.8 M/s, 9 cycles  132.8 M/s, 9 cycles   sign-off goals, 8c91242      met
================================  =======================  ===================  ====================  ===========================  ========

The hold loss of 1.8 ps is a new scan hop, from a flop on the output
buffer's gated clock into a new flag flop on an ungated leaf, 29 ps later.
The bench patch was tightened after the run at 8c91242 (6ac0b78), and the
release run checked it again. None of the sign-off's drawn mutants fell in
the new logic, and clipping cannot occur at SHIFT 15, so the testbench
checks that nothing is flagged there (runs/fullscale_eco.rst, section 6).

.. image:: ../runs/chives_dbf_fullscale_cells.png
   :alt: Cells added by release 1.1

The picture shows the 182 cells that release 1.1 added (``make
fullscale-picture``), red for gates and blue for the new scan flops, on the
standard cells (light grey) and the banks (dark grey) of release 1.0. The
flag logic stands beside the rounding register and the ring node south of
the channel.

6.3 Hand-off
------------

The hand-off of release 1.1 and the command that builds each part are
below. ``make signoff`` builds release 1.0, then the change, and signs off
both.

=============================================================  ==============================  ============================================================
Deliverable                                                    Built by                        Where
=============================================================  ==============================  ============================================================
GDS                                                            ``make fullscale-gds`` (copied  build/chives_dbf_fullscale/7_2_gds.gds,
                                                               by ``make fullscale-views``)    build/chives_dbf_fullscale/views/chives_dbf.gds
Final netlist, LEF, Liberty and SPEF per corner, SDC per mode  ``make fullscale-views``        build/chives_dbf_fullscale/views/ (the file names of release
                                                                                               1.0)
Patched RTL and testbench                                      ``make fullscale-src``          build/chives_dbf_fullscale/src/
Chip-level session on the views                                ``make fullscale-chip``         build/chives_dbf_fullscale/chip/chip_session.txt
Integration notes                                              written from the runs           doc/integration.rst, section 11
=============================================================  ==============================  ============================================================


7 Release 1.0
=============

7.1 Sign-off
------------

Release 1.0 is commit 25d8d94. The block is signed off on the
235.6 x 117.8 um outline that 52% utilization gives at RTL freeze. The full
sign-off run of the layout at commit e8e886a (RTL frozen at 47e1e9e) ended
in SIGNOFF PASS with every goal of the specification's limits, and the
project's own checks passed on the same layout. Its record is
runs/outline_52.rst, and its figures are in runs/signoff.csv.

The release run at 25d8d94 (``signoff run signoff/chives_dbf.toml
--release``) ended in SIGNOFF PASS with nothing open in signoff/pending and
no tb/pending (runs/excerpts/release_25d8d94.txt), on the layout that the
flow of that commit builds, which is the signed-off layout of e8e886a. The
release run and ``make signoff`` from a clean checkout of 25d8d94 gave
SIGNOFF PASS with the same figures, the record check included
(runs/release_1_0.rst). signoff/pending was empty then. The RTL and testbench of
release 1.0 are kept unchanged, and ``make signoff`` still builds and signs
off its layout before the later changes.

7.2 Targets
-----------

Each target of release 1.0 and its measured figure are below.

==================================================  =======================  ==============================  ============================  ========
Target                                              Limit                    Release 1.0                     Source                        Status
==================================================  =======================  ==============================  ============================  ========
Core clock, setup at SS, 5% OCV, 28 ps uncertainty  slack >= 0 at 941 ps,    +23.1 ps                        sign-off slack, e8e886a       met
                                                    func and mbist
Hold at SS and FF, 8 ps uncertainty                 slack >= 0               +13.1 ps (FF), +32.4 ps (SS)    sign-off slack, e8e886a       met
Ring clock 100 MHz, TCK 50 MHz, scan shift 100 MHz  slack >= 0               shift setup +716.0 ps           sign-off slack, e8e886a       met
Port budgets, drivers, loads, derates, modes        as the specification     31 of 31 items                  sign-off sdc, e8e886a         met
Subcarrier rate                                     >= 92 M/s, one           132.8 M/s (8 cycles)            bench ``test=workload``,      met
                                                    subcarrier every 8                                       sign-off goals, e8e886a
                                                    cycles
Latency over the subcarrier interval                <= 10 cycles             9 (17 cycles at 4 lanes)        bench ``test=workload``,      met
                                                                                                             e8e886a
Weight error between reloads                        < -40 dB                 -54.8 dB                        model/check_error.py          met
Clock-pin slew at TT                                <= 60 ps                 27.0 ps                         sign-off clocks, e8e886a      met
Static drop at 1x workload power (3% at 1.25x)      <= 2.4% per rail         VDD 1.000%, VSS 0.840%          sign-off ir, 448f253          met
                                                                             (estimate, fixed SRAM power)
Static drop at 1.25x workload power                 <= 3% per rail           VDD 1.25%, VSS 1.05% scaled;    sign-off ir scaled,           met
                                                                             router 1.17% and 0.97%          make drop-125, 448f253
                                                                             (estimates)
Workload power                                      none                     61.31 mW, of it 8 x 3 mW and 4  sign-off power, 448f253       recorded
                                                                             x 1 mW SRAM
Outline                                             2:1, die area <= 27,810  235.6 x 117.8 um, 27,754 um2    sign-off goals,               met
                                                    um2                                                      make check-targets, e8e886a
Utilization at RTL freeze                           52%                      52.0%                           make check-targets, e8e886a   met
SLVT share                                          <= 35% of cells          12.6% (6,923 of 55,027 with     make check-targets, e8e886a   met
                                                                             taps)
Bumps, 50 um checkerboard, pads inside the die      as the specification     10 bumps, 90 feed points        make check-targets, e8e886a   met
Signal layers                                       M1 to M7, M8 and M9      no signal above M7              sign-off routing,             met
                                                    supply only                                              make check-layout, e8e886a
Routing and DRC                                     no marker                0 router markers, 0 DRC         sign-off routing and drc,     met
                                                                             markers in 16 draws that        e8e886a,
                                                                             checked every window with       runs/drc_windows.rst
                                                                             cells (217 of 288)
LVS                                                 every pin on its net     7 of 7 items (metal traced, no  sign-off lvs, e8e886a         met
                                                                             devices)
Scan, 9 chains                                      chains flush             8 x 1,157 or 1,158 and 1 x 60   make scan-shift, e8e886a      met
                                                                             flops
Control outputs known after reset                   no X                     none X, RTL and netlist         make reset-known, e8e886a     met
MBIST and TAP on the final netlist                  bench passes             22 of 22 gate runs              sign-off gatesim, e8e886a     met
Coverage                                            90% lines and branches   99.5% and 95.9%                 sign-off coverage, e8e886a    met
Mutants                                             85% and 70% caught       100% and 95%                    sign-off mutants, e8e886a     met
Cells                                               about 53,000             55,027 with taps, 42,562 from   make check-targets, sign-off  met
                                                                             synthesis                       size, e8e886a
==================================================  =======================  ==============================  ============================  ========

Some figures are estimates. The SRAM views of the kit are typical only, so
paths through the SRAMs, their power and the drop rest on them and on the
specification's fixed SRAM power. The DRC deck checks a fifth of the die's
10 um windows in each draw, and the DRC draws of runs/drc_windows.rst give
their coverage. The 56 windows over the bank interiors, which hold only
grid straps above the banks, came up in none of 16 draws. ASAP7's LVS
traces metal to the cell pins without extracting devices, and 1,447 of
29,315 compare points of the RTL check rest on random cycles. One control
mutant survives (a step memory read term of lane 1 whose only effect is an
extra read that the next reload discards). The sign-off's bench may only
watch the ports, so it cannot see it.

.. image:: ../runs/chives_dbf_layout.png
   :alt: Layout

The picture shows the placed block at commit 71c0a0e (``make picture``),
whose placement the signed-off layout of e8e886a keeps. The checkpoint
banks are at the north and south edges, the bus stages at the west and
east ends of the channel between them, and the step memories below the
north banks.

7.3 Hand-off
------------

The hand-off of release 1.0 (commit 25d8d94) and the command that builds
each part are below. ``make signoff`` from a clean checkout builds all of
them but the drop at 1.25 times, which ``make drop-125`` adds after it. The
SRAM timing, SRAM power and drop figures of the hand-off are the estimates
of section 6.2.

==============================================================  =======================  ========================================================
Deliverable                                                     Built by                 Where
==============================================================  =======================  ========================================================
GDS                                                             ``make gds`` (copied by  build/chives_dbf/7_2_gds.gds,
                                                                ``make views``)          build/chives_dbf/views/chives_dbf.gds
Final netlist with scan and BIST, with and without supply pins  ``make views``           build/chives_dbf/views/chives_dbf.v, chives_dbf.pg.v
LEF abstract                                                    ``make views``           build/chives_dbf/views/chives_dbf.lef
Liberty timing model per corner (SS, TT, FF)                    ``make views``           build/chives_dbf/views/chives_dbf_{ss,tt,ff}.lib
SPEF per corner                                                 ``make views``           build/chives_dbf/views/chives_dbf_{ss,tt,ff}.spef
SDC per mode (func, mbist, shift)                               ``make views``           build/chives_dbf/views/chives_dbf_{func,mbist,shift}.sdc
Grid straps, via stacks and bump assignment                     ``make bumps``           doc/power_grid.rst sections 1 to 3,
                                                                                         signoff/chives_dbf.bumps.toml
Static drop, both rails, 1.25x workload power, bump currents    ``make signoff``, then   doc/power_grid.rst section 4, runs/drop_vdd_125.png,
                                                                ``make drop-125``        runs/drop_vss_125.png
Integration notes                                               written from the runs    doc/integration.rst
==============================================================  =======================  ========================================================
