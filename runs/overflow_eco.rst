===============================================================
Release 1.3: overflow resynchronisation in metal on release 1.2
===============================================================

Release 1.3 changes the sample staging's overflow rule and the IDCODE
version field with five of release 1.2's spare cells and new wiring on M1 to
M4 only. No cell was created, moved, resized or removed, fill stayed as
release 1.2 placed it, and M5 to M9 with V4 to V9 are unchanged. The stage
(``make overflow-fill``) starts from release 1.2's filled database and runs
in about 20 seconds on four threads: the patch list's connections by odb
(flow/chives_dbf/metal_patch.tcl), the branches to the pins that leave a net
cut from its released wiring (flow/lib/metal_wires.py ``prune``), the new
branches routed on M2 to M4 in a scratch session that holds every other wire
as special wiring (flow/chives_dbf/metal_route.tcl), and their wiring spliced
into release 1.2's DEF (``splice``, then flow/chives_dbf/metal_final.tcl).
Two builds from the same files wrote byte-identical DEFs.

1 Patch
=======

The patch list is eco/overflow/patch_list.txt. The spares were taken from
the inventory's lister of free spares nearest the changed cells
(``inventory.py nearest``), which gave g28 for the sample staging and g23 for
the TAP. The table below gives each spare used with the nets on its pins.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 16

   * - Spare
     - Kind
     - Pins
     - Tie net left
   * - spare_g28_ao22
     - AO22x1
     - A1 and B1 ``_09247_`` (resync, inverted), A2 ``_35571_`` and B2
       ``_46039_`` (k below 4,095), Y ``ovf_open``
     - spare_g28_lo1
   * - spare_g28_and2
     - AND2x2
     - A ``_10922_`` (move), B ``_09247_``, Y ``ovf_live_move``
     - spare_g28_lo0
   * - spare_g28_inv1
     - INVx2
     - A ``_09247_``, Y ``ovf_resync``
     - spare_g28_lo1
   * - spare_g28_nor2_1
     - NOR2x1
     - A ``ovf_resync``, B ``_10922_``, Y ``ovf_idle``
     - spare_g28_lo1
   * - spare_g23_or2
     - OR2x2
     - A ``_45814_`` (dr[28] hold and shift), B ``_45749_`` (IDCODE
       capture), Y ``idcode_bit28``
     - spare_g23_lo1

Four released pins moved to the new nets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 16 42

   * - Pin
     - Kind
     - Old net
     - New net
     - Function
   * - ``_49160_`` A2
     - OA21
     - ``_09247_``
     - ``ovf_open``
     - ``move_real``: a beat moves while resync is clear and k < 4,095, or
       with ``smp_first``
   * - ``_79332_`` A2
     - AO21
     - ``net3508``
     - ``ovf_live_move``
     - overflow set: the k = 4,095 term without ``smp_first`` and a move
       with resync clear
   * - ``_72090_`` A1
     - OAI21
     - ``_09247_``
     - ``ovf_idle``
     - resync next state: set by the overflow beat
   * - ``u_tap_ctrl.dr[28]`` D
     - flop
     - ``_45814_``
     - ``idcode_bit28``
     - IDCODE bit 28 captured as 1

The decode of k = 4,095 and resync come from flops ahead of the beat, as
the plan asks. Only two added gates lie after ``smp_valid`` (the AND2 and
the NOR2, each one gate after ``move``), none after ``smp_first``. The
overflow register keeps its released AO21, whose k = 4,095 term already
holds ``~smp_first``. No released gate is left without a load, and every
input of a used spare is used. The patch list counts 15 changed nets: the
5 new nets, 7 released nets that gain or lose a pin, and the 3 tie nets
that lose spare inputs. That count is the nets-rerouted goal of
signoff/chives_dbf_overflow.toml.

Equivalence of the final netlist with the patched RTL (``make
overflow-equivalence``) passed on the first layout of the revised list, with
every register proved and scan_en at 0.

2 Wiring
========

A changed net keeps its released wiring. ``prune`` took off the branch to
each pin that leaves a net, from the pin inward, down to its junction, a
staying pin or a held V4 via, and dropped what was then left hanging from
one pin alone. It cut 56 statements of 6 nets (wire_cuts.txt in the build),
all on M1 to M4. On ``net3508``, the branch to ``_79332_`` A2 reaches that
cell from an M7 wire through a V4 via, so the M4 wire under the via stays
with the via and the branch above it: a dead end of about 34 um on M5 to M7 that
keeps release 1.2's masks. The whole released wire of ``_45814_`` was a
branch to the pin that left it, so that net was routed again from its
driver.

Each net that gains a pin gets its new branch from a released wire named by
a ``tap`` line, chosen from release 1.2's DEF before the list was fixed. In
the scratch session that wire becomes a port of the net, the net's other
released wiring and pins are held under another net, and the router draws
the branch from the port to the joining pins. The port and its held wiring
meet at the wire's ends, which the router lists (37 such meetings), and the
stage passes only those, so any other violation stops it. The new branches
add 190 statements, all on M2 to M4. ``ovf_live_move`` runs 47 um from the
sample staging (y = 81 um) south to the overflow register's AO21
(y = 35 um) on M3 and M4, the longest new wire.

``make check-overflow-wires`` then compares the final DEF with release 1.2's:
only the 15 nets of the patch list differ, every held statement of those
nets is still there, every new one lies on M1 to M4, and every other part of
the DEF, nets, cells, fill and special wiring, is unchanged. Its five bad
layouts fail (``make test-overflow-wires``).

The GDS layer XOR against release 1.2's GDS (``make overflow-masks``,
eco/overflow/masks_changed.txt) finds 6 of 45 layers changed.

=========  ============  ============
Layer      XOR polygons  XOR area um2
=========  ============  ============
M2         31            0.071
V1         27            0.009
V2         37            0.012
M3         38            1.109
V3         46            0.020
M4         23            0.267
=========  ============  ============

M1, V0, the base layers, M5 to M9, V4 to V9 and the 12 SRAM placements are
unchanged, so masks M2, M3, M4, V1, V2 and V3 are remade.

3 Sign-off
==========

The sign-off run with ``--record`` at 332bbe6 ended in SIGNOFF PASS, 29
checks passed in 20 minutes on eight cores
(runs/excerpts/signoff_overflow_332bbe6.txt). The frozen table passed all 17
items with 0 changes: ports, pins, pin order, outline, base layers, clock
tree, and each of M5 to M9 and V4 to V9. The goals read 0 cells added,
removed, resized and moved, and 15 nets rerouted, the patch list's count.
``equiv`` proved all 9,404 registers and 400 outputs of the final netlist
equal to release 1.3's resynthesized netlist. ``rtl`` proved 7,957 registers
against the patched RTL and rested the rest on 64 random runs, as for the
earlier releases, while ``make overflow-equivalence`` proved every register
against the patched RTL. The bench passed its 12 runs on the patched RTL,
and ``gatesim`` passed all 24 runs on the resynthesized and the final
netlist, ``test=overflow`` among them.

The release run at 3677743, the release commit, repeated the sign-off with
the record check and ended in SIGNOFF PASS, 30 checks passed, with the same
figures (runs/excerpts/release_overflow_3677743.txt).

The figures against release 1.2's release run are below.

================================  ==================  ==================
Figure                            Release 1.2         Release 1.3
================================  ==================  ==================
Setup at SS                       +23.1 ps            +23.1 ps
Hold at FF                        +11.3 ps            +11.3 ps
Hold at SS                        +32.4 ps            +32.4 ps
Shift setup at SS                 +716.0 ps           +716.0 ps
Clock-pin slew at TT              27.6 ps             27.6 ps
Clock arrival, core_clk, SS       228.85 ps           228.85 ps
Static drop VDD, VSS              0.975%, 0.820%      0.975%, 0.820%
Workload power                    58.958 mW           58.959 mW
Wire length M2, M3, M4            69,661, 95,167,     69,660, 95,230,
                                  102,478 um          102,488 um
Wire length M5, M6, M7            51,226, 76,706,     unchanged
                                  18,869 um
Cells added, removed, resized,    562, 0, 0, 0        0, 0, 0, 0
moved
Nets rerouted                     139                 15
================================  ==================  ==================

The worst paths of the block lie elsewhere, so no worst figure moved.
``scripts/slack_moves.py`` lists the endpoints whose slack moved by more than
1 ps between the two runs: 81 at SS and 43 at FF, none below the worst
figures. The changed and sample input paths are below, from the sign-off's
endpoint slacks (setup at SS, hold at FF).

=================================  =============  ============  ============================================
Endpoint                           Release 1.2    Release 1.3   Cause
=================================  =============  ============  ============================================
``count_k[4]`` D, setup            +98.2 ps       +96.4 ps      ``smp_valid`` through the two added loads on
                                                                ``move``, now worse than ``smp_first``
``count_k[0..5]`` D, setup         +133.7 to      +128.4 to     as above, 5.3 ps
                                   +137.2 ps      +132.0 ps
``seq_active`` D, setup            +257.9 ps      +252.2 ps     as above
``ready_q`` D, setup               +39.1 ps       +39.1 ps      from ``bm_ready``, unchanged
``resync`` D, hold                 +38.8 ps       +24.4 ps      the new path ``move`` to NOR2 to OAI21
``overflow`` D, hold               +73.6 ps       +62.3 ps      ``smp_valid`` through the AND2, shorter than
                                                                through ``move_real``
``dr[28]`` D, setup                +19,452 ps     +9,635 ps     the IDCODE capture, a half cycle of
                                                                ``tap_tck`` from the falling-edge ``ir``
other ``dr`` bits, setup           about +9,626   about +9,621  the added load on the IDCODE decode
``g_lane[3].u_mac_lane.acc_i``,    for example    +105.9 ps     coupling to the new 47 um wire of
23 endpoints, setup                +107.6 ps                    ``ovf_live_move``, 1.7 to 2.1 ps
=================================  =============  ============  ============================================

The layout's own timing (``make overflow-paths``, OpenSTA on each release's
database) gave the same picture: the worst ``smp_valid`` path fell from
+47.9 to +43.0 ps of setup at SS and the worst ``smp_valid`` hold path at FF
from +33.2 to +19.4 ps, at ``resync``.

At the 376 ps input budget, the chip-level session (section 6) gives
``smp_valid`` 61.5 ps of setup slack and ``smp_first`` 61.6 ps, against
66.3 and 60.2 ps for release 1.2's layout in the same kind of database, and
``smp_valid`` 81.1 ps of hold slack against 105.4 ps.

4 Inventory and reach
=====================

Release 1.2's inventory and its check stay as they are and pass on release
1.2's layout in ``make signoff``. Release 1.3's inventory
(eco/overflow/inventory.tsv, ``make overflow-inventory``) reads the patch
list, accepts exactly its connections and counts reach over free spares
only. Its 25 bad inputs fail (``make test-overflow-inventory``). No unit
falls below its rule. The fewest free spares within 20 um of a register of
each unit are below, against release 1.2's.

==============  ==========  ==========  ===================
Unit            Flops       Gates       Gates, release 1.2
==============  ==========  ==========  ===================
ring node       4           27          27
TAP (reset)     2           44          44
BIST            2           14          14
rounding        4           28          28
sample staging  6           34          38
set swap, load  2           14          14
==============  ==========  ==========  ===================

The patch uses no spare flop. The set swap and load control keeps its 14
gates because its worst register lies beyond 20 um of the gates taken from
g28. Release 1.2's ``dont_touch`` check, with the used spares left out, passes
on release 1.3's database for the 557 free spare and tie cells and all 66
tie nets (``make check-overflow-db``), and fails when a used spare is left
out of the patch list (``make test-overflow-db``).

5 DRC
=====

Each DRC draw of the sign-off checks 58 of the die's 288 windows. The
change lies in two places: the g28 spares with their branches and the
47 um wire south to the overflow register, in tiles (14, 3) to (15, 8), and
the g23 spare beside the TAP. ``make check-overflow-wires`` writes every cut
and added wire as a box widened by 0.06 um and cut into pieces of 1 um
(306 boxes), and ``scripts/drc_windows.py --boxes --cells`` counts which of
them and of the five used spares lie wholly inside a drawn window. The
default draw of the record run left 26 boxes of ``ovf_live_move`` between
y = 38 and 60 um. Seeds were taken from release 1.2's draws, whose windows
are those of the same seeds here: seed 30 drew the rest of the wire, and
seed 6 the one tile, (15, 8), that holds part of a used spare without its
whole box. All three draws passed, with no marker in a rule that stock
blocks keep clean.

=======  ==============  ===========  =============================  ==================================
Seed     Boxes left      Spares left  Tiles with a spare never       Markers in rules stock blocks break
                                      drawn
=======  ==============  ===========  =============================  ==================================
default  26 of 306       0 of 5       1                              182,699 in 15 rules
30       0               0            1                              182,806 in 14 rules
6        0               0            0                              182,540 in 17 rules
=======  ==============  ===========  =============================  ==================================

The markers of the default and seed 30 draws equal those of release 1.2's
draws of the same seeds. Seed 6 has two more than release 1.2's (182,538),
both in M4.S.5, the minimum parallel run of two M4 wires on adjacent
tracks, at (148.67, 81.10) and (148.67, 81.12) um, where a new M4 patch of
``_35571_`` ends beside the new M4 wire of ``ovf_open``. The sign-off does
not judge that rule, which release 1.2's layout breaks 838 times in the
same draw, and the router's own check did not flag it. The seed 30 draw ran
on the stage's layout before the final two builds, which wrote
byte-identical DEFs. Released wiring outside these windows was
not checked again, and the bank interiors stay unchecked, as in the earlier
releases.

6 Views, chip session and own checks
====================================

``make overflow-views`` wrote the views of release 1.3, and the view check
passed with its 12 bad copies failing (section 8 gives the one case that had
to be mended). ``make overflow-chip`` read them into the chip-level
session. Its slice clock tree path reads 3.8 to 5.5 ps longer than release
1.2's views give, at every corner. The same happens with release 1.2's own
layout once its database is read from its DEF (a scratch run of the views
and chip session): release 1.3's database is read from the spliced DEF,
while release 1.2's views come from the router's database, and the two give
a clock net different parasitics in the view writer. The sign-off, which
reads the DEF for both releases, gives the same clock arrival and skew to
0.1 ps. The port figures of the session move with that clock path by up to
4 ps. Beside it, the change moved ``smp_valid`` by -4.8 ps of setup and
-24.3 ps of hold at the budget, and ``smp_first`` by +1.4 ps, against
release 1.2's layout read from its DEF.

The own checks passed on the final netlist and database with release 1.3's
sources (``make overflow-checks``): scan shift through all nine chains at
release 1.1's lengths, every control output known after reset, the targets
(utilization 52.4%, SLVT 12.4%), and the step memory reads of the patched
step read bench in four runs, each check with its bad inputs. After the
review the own checks count the step reads of ``test=overflow`` too, with
the same variables as ``make overflow-step-reads``: five runs passed, the
overflow run judging 20,540 subcarriers, in this build only, not in a clean
one. The
simulator runs of ``test=overflow``, ``test=errors`` and ``test=tap`` passed on
the patched RTL (``make overflow-bench-sim``). Release 1.2's ``dont_touch``
check passed as described in section 4.

7 Clean build and CI
====================

``make signoff`` in a fresh clone of 1ee035b built releases 1.0, 1.1, 1.2
and 1.3 in turn and signed off all four with SIGNOFF PASS, their own
checks, inventories, ``dont_touch`` checks, equivalence, mask list and views
included, in 62 minutes, exit 0
(runs/excerpts/make_signoff_1ee035b.txt). The filled DEF of each release,
comment lines aside, was byte-identical to the builds of this record.

The CI rehearsal, ``.ci/run`` in a fresh clone with an empty HOME, passed
in 6 minutes at 3677743 and again at fa2d107. It adds release 1.3's lock, design and bench
checks on the patched copy and the small cases of the mask list and DRC
window reader to what CI ran before.

8 Runs that failed or were revised
==================================

- The first patch list used six spares. It set the overflow beat through
  the OR3 that decodes k = 4,095, whose input A moved to a NAND2 of a move
  and an AND2 of resync and the low eight bits of k. The router could reach
  that input only with an end-of-line spacing fault against the held wiring
  of ``smp_first`` beside it, which passes over the pin. The list was
  revised before the goals were set: the AND2 now drives the AO21's A2 pin
  directly, and the NAND2 and the OR3 move were dropped, one spare fewer.
- The first scratch session held each routed net's own wiring as special
  wiring of the same net. The router took that wiring for a blockage (no
  access point on ``_79329_`` C) and the global router left such nets out.
  Routing the nets one at a time without their own wiring put a new via on
  a tap pin over the released one (a cut short on ``_10922_``). Taps on
  released wires, held apart as described in section 2, replaced both.
- The first cut left via landings alone on the tie nets (minimum-area
  faults that the router listed on held wiring). The cut was rewritten to
  take off every statement that meets the rest of its net at one place only.
- The first tap of ``_35571_``, an M2 wire beside the VDD rail, left a
  corner spacing fault to the rail; the tap moved to the net's M3 wire.
- The release hold stage was not run, since it adds cells. No hold miss
  arose, so no metal fix was needed.
- The targets check's cells-removed case took out cells in the database's
  order, and release 1.3's database, read from DEF, lists fill first, which
  counts toward no utilization, so the bad database passed. The case now
  passes by fill and decap cells.
- The goals were committed after the stage's development runs, with the
  revised patch list, and before the first sign-off run, not before the
  first layout run.
- Release 1.1's changed-points run, rebuilt here because its input netlist
  had to be written again, stopped with a truncated list of differences
  while other jobs loaded the equivalence cores, and gave the four changed
  points of release 1.1 on idle cores. Its result can depend on the load of
  the machine.
- A thread count given on make's command line rebuilt release 1.0's
  floorplan, power grid and global placement once. The rebuild at the
  pinned count gave the same databases, and no later stage ran again.
- The first clean ``make signoff``, in a fresh clone of 7a9c27a, built
  and signed off releases 1.0 to 1.2 with SIGNOFF PASS and their own checks,
  built release 1.3's layout byte-identical to this record's, and failed
  release 1.3's sign-off and own checks, since nothing built its patched
  sources, vectors and synthesis, which the layout does not need. The
  target now builds them first (1ee035b).
- The view check's missing-net case renamed the net ``_00005_`` of the
  parasitics' name map, which release 1.3's database, read from DEF, maps
  elsewhere. The case now renames whichever net the map has fifth.

9 Not run or weak
=================

- The patch list was written by hand from release 1.2's netlist and proven
  by equivalence only. No tool mapped the patched RTL onto the spares.
- The set swap and load control, the BIST and the TAP keep exactly two
  spare flops within 20 um of their worst register, as in release 1.2. The
  change took four gates from g28, and the sample staging's fewest fell from
  38 to 34.
- The new branches were checked by the router's own rules in the scratch
  session and by three sign-off DRC draws over their windows. The meetings
  of each tap port with its held wiring are passed by rule, not checked one
  by one. The dead end of ``net3508`` on M5 to M7 stays in the layout.
- ``ovf_live_move`` is a 47 um wire on M3 and M4, slower and more coupled
  than a route on M5 to M7 would be. Its neighbours in mac lane 3 lost up to
  2.1 ps.
- The view writer gives a database read from DEF a longer clock tree path
  than the router's database (section 6). Release 1.2's views were not
  written again from its DEF.
- The sign-off's ``rtl`` check proved 7,957 of 9,404 registers and rested
  the rest on random runs. The own equivalence check proved all of them.
- Equivalence is at scan_en = 0, LVS extracts no device, the SRAM timing,
  power and drop are estimates, and scan capture and fault coverage are not
  simulated, as for the earlier releases.
- The bench's two surviving mutants of the changed lines (``count_k``
  changing on the overflow beat, and the lane copies loading on it) have
  no effect at the ports. The first was proved so for the sample staging's
  outputs; the second was not proved. At mutant seed 3 the sign-off's
  mutant bar fails for five survivors that release 1.1's bench shares.
