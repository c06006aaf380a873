==========================================
Chives-DBF Receive Beam Combiner Slice
==========================================

-----------------------
Integration Notes
-----------------------

1 Description
=============

``chives_dbf`` is one slice of the receive beam combiner, a flat hard block of
235.6 x 117.8 um in ASAP7 with 12 SRAM macros. The baseband chip places 16
copies, each serving eight elements of one carrier. The block is signed off
at commit e8e886a (*Outline at 52% utilization*, section 5) and released as
1.0 at commit 25d8d94, which builds the same layout (*Release 1.0*). The
views are those of that layout (*Hand-off views of the e8e886a layout*). Its
function, ports and registers are specified in *Chives-DBF Specification*
and *Chives-DBF Interface*, which these notes cite by section. The notes give
what the chip needs to place, connect, time, supply and test the block.
Release 1.1 at commit 2f73d20 adds the full-scale flags as a change of that
layout; what it changes for the chip is in section 11. Release 1.2 at
commit 04b984d adds spare cells to release 1.1's layout for later changes
in metal only (section 12). Release 1.3, the current four-lane hand-off
at 941 ps, changes the overflow rule and the IDCODE in metal only on
release 1.2's layout (section 13). Release 2.0 is the 1.125 GHz grade in
release 1.3's slot (section 14). Release 3.0 at commit 00984db is a second
part of the slice, with three lanes, 11 SRAM macros and a 223.6 x 111.8 um
outline (section 15). Release 4.0 is the 1.0625 GHz grade again, a new
base-layer revision in release 1.3's slot that draws less power on the
peak workload (section 16).


2 Views
=======

``make views`` writes the hand-off views from the final database of the
layout into build/chives_dbf/views/ and then checks them against the layout
(``make check-views``). The files are listed below.

=========================  ==================================================================
File                       Content
=========================  ==================================================================
chives_dbf.gds             Merged layout with the cells and the SRAM abstracts, a copy of the
                           flow's final GDS
chives_dbf.lef             Abstract: size, signal and supply pins on their layers, every
                           metal layer obstructed over the whole block
chives_dbf_ss.lib          Timing model at SS (0.63 V, 100 C), library ``chives_dbf_ss``
chives_dbf_tt.lib          Timing model at TT (0.70 V, 25 C), library ``chives_dbf_tt``
chives_dbf_ff.lib          Timing model at FF (0.77 V, 0 C), library ``chives_dbf_ff``
chives_dbf_ss.spef         Extracted parasitics of every routed net, from the SS session
chives_dbf_tt.spef         Extracted parasitics of every routed net, from the TT session
chives_dbf_ff.spef         Extracted parasitics of every routed net, from the FF session
chives_dbf.v               Final netlist with scan chains and BIST, without supply pins
chives_dbf.pg.v            The same netlist with VDD and VSS on every cell
chives_dbf_func.sdc        Functional mode constraints as read on the final layout
chives_dbf_mbist.sdc       Memory BIST mode constraints as read on the final layout
chives_dbf_shift.sdc       Scan shift mode constraints as read on the final layout
check_views.txt            Result of the view check
=========================  ==================================================================

The kit has one set of RC rules, so the three SPEF files give every net the
same total capacitance. The resistor networks of 61 of the 56,902 nets
differ slightly between them (*Hand-off views of the e8e886a layout*,
section 1). Each timing model is written in a session that holds its corner
alone, after that session has written its SPEF file and read it back. The
models are of the functional mode, with ``test_mode`` and ``scan_en`` held at
0. They are written from a copy of the functional constraints without the
input driving cell, so every arc starts at the port itself and the chip's
own driver is counted once, by the chip. The SDC files are those of the
modes, read on the extracted layout at SS and written out with every procedure
resolved, so they need no file of the project. Their port delays name a
register clock pin near the mean clock arrival as the reference pin, so they
serve for timing the block on its own.

The view check holds the LEF's size, pin names, directions and pin shapes to
the final DEF, each Liberty's ports and directions to the netlist, the
SPEF's nets to the netlist, and each SDC's clocks and driving cells to the
mode. It also requires the worst clock-to-output delay to fall from SS to TT
to FF, which a model written with several corners loaded would not show.
``make test-views`` feeds it bad copies of each view.


3 Pins
======

The pins are placed by interface, as in *Chives-DBF Specification*,
section 9. Their edges and layers in the final layout of e8e886a are
below, with the span of the pin centres of each group along its edge in um
from the lower-left corner, as read from the filled DEF (*Hand-off views of
the e8e886a layout*, section 1). Clocks and resets are ``core_clk``,
``ring_clk``, ``tap_tck`` and the three resets.

======================================================  =====  ===========  ===============
Ports                                                   Edge   Layers       Span
======================================================  =====  ===========  ===============
``smp_*``                                               North  M5           96.9 to 147.7
``ld_*``                                                North  M5           137.8 to 149.7
``dlb_in_valid``, ``dlb_in_data``                       West   M4, M6       45.1 to 65.5
``dlb_out_valid``, ``dlb_out_data``                     East   M4, M6       45.1 to 65.6
``bm_*``                                                South  M5           95.9 to 139.3
Clocks and resets                                       South  M5           118.0 to 153.2
``ring_in_*``, ``ring_out_*``                           South  M5           148.2 to 154.1
``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``   South  M5           152.7 to 154.9
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``   South  M5           21.9 to 213.4
======================================================  =====  ===========  ===============

The bus pins lie on M4 and M6 in matching bands of the west and east
edges. The LEF obstructs M1 to M9 over the whole block, so the chip routes
no signal across it. The supply pins are the block's M9 straps (section 6).


4 Clocks and resets
===================

The three clocks are asynchronous to each other and enter on the south edge.
They have no generated clock inside the block. Their periods and the clock
tree latency from each port to the register clock pins are below, read from
the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of the timing
models (*Hand-off views of the e8e886a layout*, section 2). The latency is
given at zero input slew on the rising edge.

==========  ==========  ================  ================  ================
Clock       Period      Latency, SS       Latency, TT       Latency, FF
==========  ==========  ================  ================  ================
core_clk    941 ps      194.1-232.1 ps    143.6-173.7 ps    115.6-141.6 ps
ring_clk    10 ns       39.3-43.0 ps      30.0-32.8 ps      24.6-27.1 ps
tap_tck     20 ns       65.7-73.5 ps      50.6-55.0 ps      41.8-44.5 ps
==========  ==========  ================  ================  ================

The port budgets of section 5 count from the mean clock arrival at the
registers, which is why the chip-level clock should be balanced to the
latency that the models give.

``core_rst_n``, ``ring_rst_n`` and ``tap_trst_n`` are active low and may be
asserted asynchronously. ``core_rst_n`` and ``ring_rst_n`` are released
through synchronizers inside the block, so their release needs no timing at
the chip. ``tap_trst_n`` acts on the TAP flops directly and is released like
``tap_tms``. The minimum length of each reset, the power-up order and what
is seen after each reset are given in *Chives-DBF Interface*, section 7. The
models carry a setup check for ``core_rst_n`` and ``ring_rst_n``, derived
from the one-period bound that the constraints put on every path from them,
which the chip can waive for the same reason.


5 Port budgets
==============

The budgets of *Chives-DBF Specification*, section 8.3, are the delays that
the chip may spend outside the block, counted from the block's mean clock
arrival. They hold with the input driven by ``BUFx2_ASAP7_75t_R`` and the
output loaded with 5 fF, and they are below. A ready port takes its stream's
budget in the other direction.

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

Every input also has a hold budget of 0 ps, so it must not change before the
block's mean clock arrival. The models hold no combinational arc from an
input to an output. The asynchronous forcing of ``smp_ready``, ``ld_ready``
and ``bm_valid`` by ``core_rst_n`` (*Chives-DBF Interface*, section 3.1) is
therefore not timed as an arc.


6 Power
=======

6.1 Bumps and grid
------------------

The block is supplied from package bumps on a 50 um checkerboard whose
origin is 25 um inside the block's lower-left corner, VDD where ``i + j`` is
even. The chip's bump grid must therefore have a VDD bump 25 um right of and
above the lower-left corner of every slice. The die is not a whole number of
bump pitches wide or high, so a mirrored or turned slice would put its
straps off the bumps, and every slice is placed in R0. The bumps, the M9
straps that each feeds and the strap widths, pitches and via stacks of every
layer are listed in *Chives-DBF power grid*, sections 1 to 3, which the flow
writes from the grid as built. The LEF gives the 37 VDD and 37 VSS M9 straps
as the supply pins (*Hand-off views of the e8e886a layout*, section 1).

6.2 Static drop share
---------------------

The drop inside the block adds to that of the package and the chip's own
grid. The limit of *Chives-DBF Specification*, section 11.3, is 3% of the
supply on each rail at 1.25 times the workload power, which is 2.4% at the
workload's own power; that power is taken over the span of the workload in
which every lane is busy. The block takes the share below, measured on
release 1.0's layout by its sign-off run at 448f253 with ideal sources at
the bumps' feed points and a workload power of 61.31 mW over that span, of
which 28.15 mW is SRAM (*Power over the span in which every lane is busy*,
sections 2 and 3). The sign-off figures are scaled to 1.25 times, because
static drop is proportional to current, and the share left to the chip is
taken from them. The router's own analysis at 1.25 times every instance
power (``make drop-125`` on the same run) stands beside them.

=====  ============  =================  ============  ==================
Rail   Sign-off, 1x  Sign-off, scaled   Router,       Left to the chip,
       power         to 1.25x power     1.25x power   1.25x power
=====  ============  =================  ============  ==================
VDD    1.000%        1.250%             1.170%        1.750%
VSS    0.840%        1.050%             0.971%        1.950%
=====  ============  =================  ============  ==================

The router's analysis reads 6 to 8% below the sign-off's because the flow
gives M8 and M9 a lower sheet resistance than the sign-off does. The
sign-off judges the limit. Sixteen slices draw about 0.98 W at the
workload.


7 Scan and test
===============

The block has 9 scan chains of SDFH flops, which the flow inserts. The RTL
declares the scan ports and ties ``scan_out`` low, so chip simulations of
the RTL see no chain. The chains of the final netlist are below, as flushed
by ``make scan-shift`` on the layout of e8e886a (*Outline at 52%
utilization*, section 5).

=========  ==========  ==========================
Chain      Clock       Flops
=========  ==========  ==========================
0 to 2     core_clk    1,157 each
3          core_clk    1,158
4 to 6     core_clk    1,157 each
7          core_clk    1,158
8          ring_clk    60
=========  ==========  ==========================

The scan flop has an inverting output only, so a chain of odd length returns
each bit inverted. During shift and capture ``test_mode`` is held at 1, which
bypasses the reset synchronizers and holds every SRAM chip enable low.
``scan_en`` is 1 during shift and drives the test enable of every clock gate.
Both are 0 in functional use. Shift runs at 100 MHz on ``core_clk`` and
``ring_clk`` (``shift`` mode).

The 71 flops that stay off the chains are the 67 of the ``tap_tck`` domain
(63 TAP registers with asynchronous reset and the 4 flops of the TAP's two
synchronizers), which must keep running while the chains shift, and the 4
stages of the core and ring reset synchronizers, which have asynchronous
reset and are bypassed in test. The first stages of the five synchronizers
on ``core_clk`` and ``ring_clk`` are on the chains, never at a chain's end.
*Chives-DBF Specification*, section 6.6, lists them as off the chains, which
the netlist does not follow. Their captured value comes from another clock
domain, so test patterns should mask it unless both clocks capture in phase.
No test patterns or fault coverage are delivered, since only the shift was
simulated.


8 TAP and register ring
=======================

8.1 TAP
-------

Each slice has its own IEEE 1149.1 TAP with a 4-bit instruction register and
the IDCODE ``0x0DB40001``, or ``0x1DB40001`` from release 1.3, and
``0x0DB30001`` in the three-lane part of release 3.0 (*Chives-DBF
Interface*, section 5). The 16 TAPs
can be chained as one scan path, with ``tap_tck``, ``tap_tms`` and
``tap_trst_n`` common to all slices and the ``tap_tdo`` of one slice driving
the ``tap_tdi`` of the next. ``tap_tdo`` changes on the falling edge of
``tap_tck`` and ``tap_tdi`` is taken on the rising edge, so each link has
half a TCK period. Only the last slice's ``tap_tdo_en`` is needed at the
chip's TDO. In such a chain the instruction register is 64 bits long, and
the BYPASS path is one bit for each slice. Memory BIST of a slice is started
through its MBIST_CTRL register and read through MBIST_STATUS or the ring's
STATUS register.

8.2 Register ring
-----------------

The 16 ring nodes are daisy-chained: ``ring_out_valid`` and
``ring_out_data`` of one slice drive ``ring_in_valid`` and ``ring_in_data``
of the next, with ``ring_clk`` and ``ring_rst_n`` common to all. The host
drives the first slice and reads the last. A frame with hop count ``n`` is
executed by slice ``n``, counting the first slice as 0, and comes back as a
response. A frame whose hop count is 16 or more returns with the response
flag clear. Each node delays every byte by two ``ring_clk`` edges, so a
frame takes 32 edges through the ring. The budgets of 4.5 ns out and 4.5 ns
in leave 1 ns of the 10 ns period for each link's wire and clock skew.
``ring_in_valid`` of the first slice must be low at the first three
``ring_clk`` edges after ``ring_rst_n`` is released, and at the fourth where
the release is not timed to ``ring_clk``. The first frame can start at the
next edge. The frame and register formats are given in *Chives-DBF
Interface*, section 4.


9 Estimates and limits
======================

The kit gives the SRAMs a typical timing view only. Every path through an
SRAM is therefore derated by 10% and is an estimate at every corner, and so
is the models' minimum period where such a path sets it. The SRAM power is
the specification's fixed figure, so the power and the drop of section 6
are estimates.

The models come from the router's timer, which read +16.7 ps of setup
slack at SS in the model session where sign-off read +23.1 ps on the same
layout, so they are somewhat pessimistic (*Hand-off views of the e8e886a
layout*, section 2). They leave out the path exceptions that name a
destination clock, which in these constraints are the bounds and hold
waivers between the block's three clocks. They are of the functional mode
only, and ``scan_en`` and ``test_mode`` have no arc. Shift and BIST timing
at the chip should use the mode SDC files.

The chip-level session of section 10 read the LEF and the model of each
corner as a chip would, and compared the models with flat timing of the
layout on 26 of the 875 stream ports, in the functional mode on
``core_clk`` at SS, TT and FF. It also placed the abstract and checked the
edge and layer of every signal pin. The chip netlist has no wire, and the
other 849 data bits, the ring, TAP and scan ports and the resets were not
timed. Neither the shift nor the BIST mode was read, and the abstract was
not routed against.

The DRC deck checks 58 of the die's 288 windows in each draw. Sixteen draws
checked every window that holds standard cells, 217 in all, and found no
marker beyond those that stock blocks have. The 56 windows over the bank
interiors, which hold only the grid straps above the banks, were never
drawn (*DRC coverage of the die*). The kit's LVS traces metal to the cell
pins without extracting devices.


10 Chip-level session
=====================

``make chip-session`` reads the LEF and the timing model of one corner into
a session of the router's timer, with a chip netlist in which kit registers
drive and capture 26 of the stream ports, and times the flat layout of the
same corner beside it with the delays that those registers imply
(*Chip-level session on the 235.6 x 117.8 um layout*, on the views of
71c0a0e). Run again on the views of e8e886a, it gave the same figures
(*Hand-off views of the e8e886a layout*, section 3). With the chip's drive
and load on both, the models and the flat layout agree within 0.9 ps on
every port at SS, TT and FF. A chip that times the slice by its model
should do the following.

- Derate the model like its own cells, because the model's delay arcs were
  written without derates.
- Propagate the clock to the slice's ``core_clk`` pin, and clock the
  registers at the slice's ports at the midpoint of the model's clock tree
  path (213.1 ps at SS, 158.7 ps at TT, 128.6 ps at FF). With an ideal
  clock the timer takes the tree path off each arc, the shortest at a
  capture and the longest at a launch, which is optimistic by half the
  tree's spread on every port check (19.0 ps at SS).

The block's sign-off port figures assume ``BUFx2_ASAP7_75t_R`` on
``core_clk`` as on every input, which moves its mean clock arrival 14.5 ps
later at SS than an undriven pin gives, and a 5 fF load on every output.
The slack that the SS and FF models leave when the chip spends its full
budget from those registers is below, in ps, with a ``DFFHQNx1_ASAP7_75t_R``
on each port and no chip wire.

=======================  ==============  ============  ==============  ============
Ports                    Register delay  Setup at      Setup at        Hold at
                         at SS           registers SS  budget, SS      budget, FF
=======================  ==============  ============  ==============  ============
``smp_*`` inputs         70.6            367.5         62.1            40.0
``smp_ready``            29.0            555.7         208.7           71.9
``ld_*`` inputs          72.1            503.8         103.6           43.7
``ld_ready``             28.8            581.9         140.7           77.5
``bm_*`` outputs         28.7            520.5         113.2           36.5
``bm_ready``             69.6            411.0         57.6            53.0
``dlb_in_*``             103.9           587.5         221.4           43.4
``dlb_out_*``            29.8            693.1         252.9           44.2
=======================  ==============  ============  ==============  ============

The register delay is the clock-to-output of the chip register on an input
and its setup time on an output. The bus inputs present 3.0 to 7.6 fF, so a
small register driving them takes about 30 ps more than on the other
streams. The same run placed the abstract in a chip floorplan in R0 and
found each of the 923 signal pins on the edge of its interface, with the
counts by edge and layer below.

=====  ========================
Edge   Pins
=====  ========================
North  230 on M5
South  179 on M5
West   146 on M4, 111 on M6
East   156 on M4, 101 on M6
=====  ========================

The chip netlist leaves out 849 data bits, some of which have up to 29 ps
less flat slack than the bits it covers, and it has no wire.


11 Release 1.1
==============

Release 1.1 adds the full-scale flags of *Chives-DBF Interface*, section
4.4, as a change of release 1.0's routed layout (*Chives-DBF
Specification*, section 13). The ports, pins, pin order, outline and the
place of every release 1.0 cell are unchanged, so the slice drops into the
chip floorplan in release 1.0's place. ``make fullscale-views`` writes the
views of release 1.1 into build/chives_dbf_fullscale/views/, with the same
file names and checks as in section 2. The differences that the chip sees
are below.

- FULLSCALE at ring address 0x05 returns the flags, where release 1.0
  returned 0, and CLEAR bit 2 clears them. Chip software that reads 0x05 as
  unused must be changed.
- The chains have new lengths: chain 5 has 1,166 flops and chain 8 has 66.
  The others are unchanged. Test patterns of release 1.0 do not apply.
- ``make fullscale-chip`` reads the release 1.1 views into the session of
  section 10. The port figures agree with release 1.0's within 4 ps, but
  for ``bm_valid``, whose setup slack at the chip registers fell by 18.2 ps
  at SS, to 588.2 ps, and whose hold slack rose by 15.2 ps, because
  ``round_valid`` now also drives the flags' logic. ``bm_data`` bits read
  by the flags lost up to 3.9 ps (*Release 1.1: full-scale flags as a
  change*, section 5).


12 Spare cells
==============

Release 1.2 adds 31 groups of spare cells, 562 cells with their
ties, to release 1.1's routed layout (*Chives-DBF Specification*, section
14). The function, ports, pins, pin order, outline and scan chains are those
of release 1.1, and so is the place of every release 1.1 cell, so the slice
drops into the chip floorplan in release 1.1's place. ``make spares-views``
writes the views of release 1.2 into build/chives_dbf_spares/views/, with
the file names and checks of section 2, and ``make spares-chip`` reads them
into the session of section 10.

The spares are idle, so they add leakage only. Their Liberty leakage at TT
sums to 0.35 uW. Over the workload's busy span release 1.2 reads 61.331 mW
and release 1.1 61.329 mW at their sign-off runs at b67502d and 3e09f20
(*Power over the span in which every lane is busy*, section 2).

The chip may freeze the slice's base layers with release 1.2. Any later
change to the slice is then made in metal only, with the spares in place.

12.1 Spares in the layout
-------------------------

Each group holds two scan flops, 14 gates of the kinds that synthesis maps
to, and two tie-low cells, all LVT. A group beside the TAP holds a flop with
asynchronous set and reset (DFFASRHQNx1) in place of one scan flop, with a
tie-high cell on its SETN and RESETN. Every spare input is tied to its idle
level and every spare output is open. No spare is on a clock tree or in a
scan chain. Every spare, tie cell and tie net is marked ``dont_touch``, and
each is named ``spare_<group>_<cell>`` (for example ``spare_g07_nand2_1``).

Two thirds of the groups lie on a regular grid, so that every placed
standard cell has a group within 40 um. The rest lie beside the ring node,
the TAP, the BIST controller, the rounding control, the sample staging
control and the set swap and load control, so that every register of these
units has at least two spare flops and eight spare gates within 20 um.

The inventory of the groups is eco/spares/inventory.tsv, which
eco/spares/inventory.py writes from the final layout and which is committed
with it. It holds one line for each group: its name, whether it is a grid
or a control group, its place in um, its cells by kind, and the nearest
unit with its distance. ``make spares-inventory`` writes it again under
build/chives_dbf_spares/reports/ and fails when the layout breaks a rule of
*Chives-DBF Specification*, section 14.

12.2 Metal-only changes
-----------------------

A metal-only change starts from release 1.2's filled database,
build/chives_dbf_spares/7_1_fill.odb, which holds the ``dont_touch`` marks.
Its synthesized patch is mapped by function onto the free spares nearest
the logic that it changes. A spare is free while every input is tied and
its output is open. The command below lists the free spares nearest a
cell, with their distances; ``--point X Y`` takes a point in place of
``--cell``, ``--kind`` keeps one kind and ``--count N`` sets the length of
the list.

::

   python3 eco/spares/inventory.py nearest --def build/chives_dbf_spares/7_1_fill.def \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
           $FLOW_HOME/platforms/asap7/lef/fakeram*.lef \
     --cell 'u_tap_ctrl.ir[1]$_DFFE_NN0P_' --kind DFFASRHQNx1 --count 3

Such a change must keep the rules below.

======================  ===================================================================
Item                    Rule
======================  ===================================================================
Unused spares           They keep their tie nets and ``dont_touch``.
Spares used             The tie net is cut at each spare pin that the change connects,
                        the rest of the net stays tied, and ``dont_touch`` is taken off
                        each spare used.
Clock                   A spare flop's CLK joins the nearest leaf buffer of its clock,
                        ungated unless the function needs the gated clock.
Scan                    A ``core_clk`` or ``ring_clk`` spare flop is stitched into the
                        chain of its clock that passes nearest, by its SI and SE and the
                        next flop's SI. The chain then inverts at the spare, as at every
                        scan flop, and grows by one, so test patterns must be written
                        again.
TAP register            It is made from a DFFASRHQNx1, with SETN or RESETN moved from
                        the tie-high to ``tap_trst_n``, and stays off the chains.
Hold                    Hold is checked over every endpoint against the routed hold
                        stage's margin. A fix uses a spare BUFx2, since no cell can be
                        added.
Sign-off                The change is signed off with its own configuration and a frozen
                        table on release 1.2's layout, and its views and the inventory are
                        written again.
======================  ===================================================================


13 Release 1.3
==============

Release 1.3 changes two points of the function of release 1.2 (*Chives-DBF
Specification*, section 5.3, and *Chives-DBF Interface*, section 5.1). The
ports, registers and port budgets are unchanged. The differences that the chip sees are below.

- A beat without ``smp_first`` at ``k`` = 4,095 still sets ``overflow``,
  but it is discarded, and so are the beats after it until the next beat
  with ``smp_first`` (*Chives-DBF Interface*, section 3.2). A symbol of more
  than 4,096 beats therefore gives 4,096 beam beats. Releases 1.0 to 1.2
  gave one for every beat, those after the first 4,096 with wrong weights.
  Logic downstream that counts beam beats for each symbol must allow for
  this. Slices that see the same ``smp_first`` beats discard the same
  beats, so their partial beams stay aligned.
- The IDCODE is ``0x1DB40001``, with version field 1, so that test software
  can tell a slice with the new overflow rule from releases 1.0 to 1.2.

13.1 Layout and hand-off
------------------------

Release 1.3 is a metal-only change of release 1.2's layout (*Chives-DBF
Specification*, section 15). Every cell of release 1.2, fill included, keeps
its master, place and orientation, and M1, M5 to M9 and V4 to V9 are
release 1.2's. The masks to be remade are those of M2, M3, M4, V1, V2 and
V3, from a layer XOR of the two GDS files (eco/overflow/masks_changed.txt).
The pins, ports, outline, port budgets and scan chains are release 1.2's.
``make overflow-views`` writes the views of release 1.3 into
build/chives_dbf_overflow/views/, with the file names and checks of section
2, and ``make overflow-chip`` reads them into the session of section 10.

The patch uses five spares, four of group g28 beside the sample staging and
one of g23 beside the TAP, so the free spares of a later change are those of
eco/overflow/inventory.tsv, and its lister counts only free spares
(``inventory.py nearest`` on build/chives_dbf_overflow/7_1_fill.def). Every
control unit keeps two spare flops and eight spare gates within 20 um of
each register.

At the 376 ps budget the sample inputs keep 61.5 ps (``smp_valid``) and
61.6 ps (``smp_first``) of setup slack in the chip-level session, and
``smp_valid`` 81.1 ps of hold slack. The slice's clock tree path in the
release 1.3 Liberty views reads up to 5.5 ps longer than in release 1.2's,
from the database that the views are written from, while the sign-off gives
both releases the same clock arrival (runs/overflow_eco.rst, section 6). A
chip that balanced its tree to release 1.2's views should check its slice
clock against release 1.3's.


14 Release 2.0
==============

Release 2.0 is the 1.125 GHz grade (*Chives-DBF Specification*, section
16). Its function, IDCODE, ports, registers and port budgets in ps are
release 1.3's, its outline is release 1.3's 235.6 x 117.8 um, its pins
have release 1.3's shapes, places and order, and its bumps and grid are the
same, so a chip that holds release 1.3 takes release 2.0 by swapping the
views. ``core_clk`` is 888 ps in func and mbist, so each stream port keeps
53 ps less of the cycle on the chip's side of the budget than at 941 ps.

14.1 Views
----------

``make g2-views`` writes the views of release 2.0 into
build/chives_dbf_1125/views/ with the file names and checks of section 2.
The SDC of each mode clocks ``core_clk`` at 888 ps in func and mbist and
at 10 ns in shift, and bounds the crossings at 888 ps in every mode. The
view check takes the period from the grade's functional SDC, and it fails
views of one grade checked against the other's period. The latency from
``core_clk`` to the register clock pins in the timing models is below, at
zero input slew.

==========  ==========  ================  ================  ================
Clock       Period      Latency, SS       Latency, TT       Latency, FF
==========  ==========  ================  ================  ================
core_clk    888 ps      205.2-243.0 ps    153.0-179.9 ps    121.7-144.2 ps
==========  ==========  ================  ================  ================

The tree is longer than release 1.3's by up to 11 ps at SS, so a chip tree
balanced to release 1.3's views must be balanced again to these. The scan
chains are release 2.0's own: chains 0 to 7 on ``core_clk`` hold 1,158 or
1,159 flops and chain 8 on ``ring_clk`` 66.

14.2 Chip-level session
-----------------------

``make g2-chip`` reads release 2.0's views into the session of section 10
at 888 ps, with the chip registers at the slice's mean clock arrival. The
worst setup and hold slack at the chip's budget of each stream at SS, from
the 26 port bits that the session times, is below.

============  ===========  ============================  ==========================
Stream        Budget       Setup at budget, SS           Hold at budget, FF
============  ===========  ============================  ==========================
Samples       376 ps       90.7 ps (``smp_first``)       27.4 ps (``smp_data[79]``)
Load          470 ps       103.0 ps (``ld_valid``)       39.1 ps (``ld_last``)
Beams         423 ps       93.7 ps (``bm_data[0]``)      38.6 ps (``bm_ready``)
Bus           470 ps       173.5 ps (``dlb_in_data``)    28.4 ps (``dlb_in_data[255]``)
============  ===========  ============================  ==========================

Every stream keeps more setup slack at 888 ps than release 1.3 kept at 941
ps (61.5 ps for ``smp_valid`` there). The paths were not traced to say why.
The flat session over every bit finds ``bm_data[13]`` 15.5 ps worse than
``bm_data[0]``, a bit that the model session does not time.


15 Release 3.0, the three-lane part
===================================

Release 3.0 is a part of the slice with three lanes (*Chives-DBF
Specification*, section 17). Its function, ports, registers and port
budgets are release 1.3's, at 941 ps, and it gives one subcarrier every 11
cycles with a latency of 20 cycles, where the four-lane part gives 8 and 17.
The part is signed off at commit 00984db, and its runs are recorded in
runs/release_3_0.rst.

A chip holds one of the two parts. Both have the module name
``chives_dbf``, and their views carry the same file, cell and library names,
so one chip netlist or timing session cannot hold both. The parts also
differ in die, pins and bumps, so the slice's place in the chip floorplan
is drawn for one of them. The table below gives what tells the two parts
apart and where the views of each are built.

================================  ====================================  ====================================
Item                              Four-lane part (releases 1.3, 2.0)    Three-lane part (release 3.0)
================================  ====================================  ====================================
Views                             build/chives_dbf_overflow/views/      build/chives_dbf_3lane/views/
                                  (1.3), build/chives_dbf_1125/views/   (``make p3-views``)
                                  (2.0)
Die                               235.6 x 117.8 um                      223.6 x 111.8 um
SRAM macros                       12                                    11
Supply bumps                      10                                    8
IDCODE                            ``0x1DB40001``                        ``0x0DB30001``
MBIST_STATUS length               14 bits                               13 bits
Subcarrier interval, latency      8 and 17 cycles                       11 and 20 cycles
================================  ====================================  ====================================

15.1 Die, pins and bumps
------------------------

The part's die is 223.6 x 111.8 um, with 11 SRAM macros. Its pins keep
release 1.3's sides and their order along each edge, with the groups of
section 3 on the same edges and layers, but they stand at new positions on
the shorter edges, so a chip that wired the four-lane part must take the
part's pins from its LEF. The west and east edges hold 122 bus pins on M4
and 135 on M6 each, and the M6 pins, unlike the four-lane part's, also
stand beside the bank rows. The north and south pins are on M5.

The bumps keep the checkerboard of section 6.1, 50 um apart with the origin
25 um inside the lower-left corner and VDD where ``i + j`` is even. The
narrower die holds four columns, at x = 25, 75, 125 and 175 um, and two
rows, at y = 25 and 75 um, so the part has 8 bumps, four VDD and four VSS.
The chip's bump grid serves either part by the same rule, and every slice
is placed in R0. The bumps, the M9 straps that each feeds and the grid are
listed in *Chives-DBF three-lane part power grid* (doc/power_grid_3lane.rst).

15.2 Views, TAP and test
------------------------

``make p3-views`` writes the part's views into
build/chives_dbf_3lane/views/ from the layout that ``make p3-gds`` builds,
with the file names and checks of section 2 (chives_dbf.gds,
chives_dbf.lef, chives_dbf_ss.lib and so on). ``make p3-chip`` reads them
into the session of section 10 at 941 ps.

The part's IDCODE is ``0x0DB30001``, with part number ``0xDB30``, and its
MBIST_STATUS is 13 bits wide, with the bits of *Chives-DBF Interface*,
section 5.1. Test software reads the IDCODE to know which MBIST_STATUS
length to shift. In a chain of slices each TAP keeps its 4-bit instruction
register and one-bit BYPASS path.

The chip-level session times the views at the chip's budgets and does not
read the IDCODE or MBIST_STATUS, because its chip netlist leaves the TAP
unconnected, as it does for release 2.0. The part's IDCODE and 13-bit
MBIST_STATUS are checked by the bench's TAP and BIST runs, on the RTL and
on the final netlist with scan and BIST (``test=tap`` and ``test=bist``
from four starting states each, in the sign-off's bench and gate
simulation checks of the release run at 00984db). The netlist is also held
to them by the final equivalence of the layout with the part's patched RTL
and by ``make check-p3-part``, which holds the package to three lanes.

The part's scan chains are its own. Chains 0 to 7 on ``core_clk`` hold
989 or 990 flops and chain 8 on ``ring_clk`` holds 66, as flushed by the
scan shift run of ``make p3-checks`` on the released layout.


16 Release 4.0, the power-recovered grade
=========================================

Release 4.0 is release 1.3's function at 941 ps, laid out again from
synthesis in release 1.3's slot. Its IDCODE (``0x1DB40001``), ports,
registers, port budgets and modes are release 1.3's, its outline is
release 1.3's 235.6 x 117.8 um, its pins have release 1.3's shapes, places
and order (the sign-off's frozen check compares them with release 1.3's
filled layout), and its bumps and grid are the same, so a chip that holds
release 1.3 takes release 4.0 by swapping the views. Every port behaves as
in release 1.3, cycle for cycle; the units that changed inside, the MAC
and rotation lanes, are proved equal to release 1.3's
(runs/release_4_0.rst, section 6).

16.1 Power
----------

Over the span of the bench's peak workload in which every lane is busy,
the slice draws 58.31 mW at the sign-off's typical corner (sign-off with
``--record`` at 448f253), against release 1.3's 61.33 mW (at b67502d); the
12 SRAMs and the nets that they drive are 28.1 mW of both. With 16 slices
the chip saves about 48 mW. The goal of 56.0 mW is not met, so release 4.0
is not signed off (doc/releases.rst, section 1.1). The saving comes from clock gates on each beam's accumulators,
the removal of the operand copies in the MAC and rotation lanes, delay
cells for hold, a clock tree of larger clusters, and placement that prices
the workload's power (runs/release_4_0.rst, section 4). The static drop at
1.25 times this power is given in doc/power_grid_lowpower.rst, section 4, and
below.

16.2 Views and chip-level session
---------------------------------

``make lp-views`` writes release 4.0's views into
build/chives_dbf_lowpower/views/ with the file names and checks of section
2, from the layout that ``make lp-gds`` builds; the view check passed all
14 of its items. The constraints are release 1.0's at 941 ps. The scan
chains are release 4.0's own: chains 0 to 7 on ``core_clk`` hold 1,102 or
1,103 flops and chain 8 on ``ring_clk`` holds 66, 8,885 scan flops in all
(448 fewer than release 1.3's, the operand copies that release 4.0 drops).
A chip's scan patterns for release 1.3 do not serve release 4.0.

``make lp-chip`` reads the views into the session of section 10 at 941 ps.
The worst slack at the chip's budget over the 26 port bits that the
session times is +69.2 ps setup at SS (``smp_first``, against +61.5 ps for
``smp_valid`` at release 1.3) and +27.6 ps hold at FF
(``dlb_in_data[255]``).
