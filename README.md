# Chives-DBF

Chives-DBF is one slice of the frequency-domain receive beam combiner of a
wideband phased-array radio unit. It takes eight antenna elements of one
carrier, one subcarrier at a time, and forms four partial beams. Each
element-beam weight is rotated once per subcarrier by a stored step phasor and
is reloaded every 64 subcarriers from an exact checkpoint. A 256-bit downlink
bus crosses the block west to east through two register stages. The block is
one flat level, `chives_dbf`, in ASAP7 at 1.0625 GHz, with 12 SRAM macros,
full scan, memory BIST, an IEEE 1149.1 TAP and a byte-serial register ring.

Release 1.3, the current hand-off, changes the overflow rule of the sample
staging and the IDCODE version field in metal only, with five of release
1.2's spare cells and new wiring on M1 to M4: no cell created, moved,
resized or removed, fill as release 1.2 placed it, and M5 to M9 with V4 to
V9 unchanged, so the masks of M2, M3, M4, V1, V2 and V3 are remade. It is
commit 3677743, and its sign-off run with the release bars (`signoff run
signoff/chives_dbf_overflow.toml --release`) ended in SIGNOFF PASS with
nothing open
([runs/excerpts/release_overflow_3677743.txt](runs/excerpts/release_overflow_3677743.txt)).
The change is in [runs/overflow_eco.rst](runs/overflow_eco.rst), and the
hand-off, with its mask list, is listed under Release 1.3 below.

Release 1.2 is commit 04b984d. It adds 31 groups of
spare cells, 562 cells with their ties, to release 1.1's routed layout, for
later changes in metal only: no released cell moved, resized or removed, no
hold buffer added, and the function, ports, pins and outline of release
1.1. Its sign-off run with the release bars (`signoff run
signoff/chives_dbf_spares.toml --release`) ended in SIGNOFF PASS with
nothing open
([runs/excerpts/release_spares_04b984d.txt](runs/excerpts/release_spares_04b984d.txt)).
The change is in
[runs/spares_eco.rst](runs/spares_eco.rst), and the hand-off is listed under
Release 1.2 below.

Release 1.1 is commit 2f73d20. It adds four sticky
full-scale flags, one for each beam, in the ring register FULLSCALE at
address 0x05, cleared by CLEAR bit 2, as a functional change of release
1.0's routed layout: 182 cells added, no cell moved or removed, and the
same ports, pins and outline. Its sign-off run with the release bars
(`signoff run signoff/chives_dbf_fullscale.toml --release`) ended in SIGNOFF
PASS with nothing open
([runs/excerpts/release_fullscale_2f73d20.txt](runs/excerpts/release_fullscale_2f73d20.txt)).
The change and its figures are in [runs/fullscale_eco.rst](runs/fullscale_eco.rst),
and the hand-off is listed under Release 1.1 below.

Release 1.0 is commit 25d8d94. Its sign-off run with the release bars
(`signoff run signoff/chives_dbf.toml --release`) ended in SIGNOFF PASS with
nothing open in signoff/pending and no tb/pending
([runs/excerpts/release_25d8d94.txt](runs/excerpts/release_25d8d94.txt)), on
the layout that the flow of that commit builds, which is the signed-off
layout of e8e886a. Its RTL and testbench are kept unchanged, and `make
signoff` still builds and signs off its layout before the change.

![Layout](runs/chives_dbf_layout.png)

The picture shows the placed block at commit 71c0a0e (`make picture`), whose
placement the signed-off layout of e8e886a keeps: the checkpoint banks at
the north and south edges, the bus stages at the west and east ends of the
channel between them, and the step memories below the north banks.

![Cells added by release 1.1](runs/chives_dbf_fullscale_cells.png)

The second picture shows the 182 cells that release 1.1 added (`make
fullscale-picture`), red for gates and blue for the new scan flops, on the
standard cells (light grey) and the banks (dark grey) of release 1.0: the
flag logic beside the rounding register and the ring node south of the
channel.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes and hand-off
views are in [doc/integration.rst](doc/integration.rst), the power grid is in
[doc/power_grid.rst](doc/power_grid.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

Release 1.0's status is below, release 1.1's under Release 1.1, release
1.2's under Release 1.2 and release 1.3's under Release 1.3.

The block is signed off on the 235.6 x 117.8 um outline that 52% utilization
gives at RTL freeze: the full sign-off run of the layout at commit e8e886a
(RTL frozen at 47e1e9e) ended in SIGNOFF PASS with every goal of the
specification's limits, and the project's own checks passed on the same
layout. Its record is [runs/outline_52.rst](runs/outline_52.rst), and its
figures are in [runs/signoff.csv](runs/signoff.csv). The release run at
25d8d94 and `make signoff` from a clean checkout of 25d8d94 gave SIGNOFF
PASS with the same figures, the record check included
([runs/release_1_0.rst](runs/release_1_0.rst)). signoff/pending is empty.
Each target and its measured figure are below.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps, func and mbist | +23.1 ps | sign-off slack, e8e886a | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +13.1 ps (FF), +32.4 ps (SS) | sign-off slack, e8e886a | met |
| Ring clock 100 MHz, TCK 50 MHz, scan shift 100 MHz | slack >= 0 | shift setup +716.0 ps | sign-off slack, e8e886a | met |
| Port budgets, drivers, loads, derates, modes | as the specification | 31 of 31 items | sign-off sdc, e8e886a | met |
| Subcarrier rate | >= 92 M/s, one subcarrier every 8 cycles | 132.8 M/s (8 cycles) | bench `test=workload`, sign-off goals, e8e886a | met |
| Latency over the subcarrier interval | <= 10 cycles | 9 (17 cycles at 4 lanes) | bench `test=workload`, e8e886a | met |
| Weight error between reloads | < -40 dB | -54.8 dB | model/check_error.py | met |
| Clock-pin slew at TT | <= 60 ps | 27.0 ps | sign-off clocks, e8e886a | met |
| Static drop at 1x workload power (3% at 1.25x) | <= 2.4% per rail | VDD 0.975%, VSS 0.820% (estimate, fixed SRAM power) | sign-off ir, e8e886a | met |
| Static drop at 1.25x workload power | <= 3% per rail | VDD 1.22%, VSS 1.02% scaled; router 1.14% and 0.95% (estimates) | sign-off ir scaled, make drop-125, e8e886a | met |
| Workload power | none | 58.94 mW, of it 8 x 3 mW and 4 x 1 mW SRAM | sign-off power, e8e886a | recorded |
| Outline | 2:1, die area <= 27,810 um2 | 235.6 x 117.8 um, 27,754 um2 | sign-off goals, make check-targets, e8e886a | met |
| Utilization at RTL freeze | 52% | 52.0% | make check-targets, e8e886a | met |
| SLVT share | <= 35% of cells | 12.6% (6,923 of 55,027 with taps) | make check-targets, e8e886a | met |
| Bumps, 50 um checkerboard, pads inside the die | as the specification | 10 bumps, 90 feed points | make check-targets, e8e886a | met |
| Signal layers | M1 to M7, M8 and M9 supply only | no signal above M7 | sign-off routing, make check-layout, e8e886a | met |
| Routing and DRC | no marker | 0 router markers, 0 DRC markers in 16 draws that checked every window with cells (217 of 288) | sign-off routing and drc, e8e886a, runs/drc_windows.rst | met |
| LVS | every pin on its net | 7 of 7 items (metal traced, no devices) | sign-off lvs, e8e886a | met |
| Scan, 9 chains | chains flush | 8 x 1,157 or 1,158 and 1 x 60 flops | make scan-shift, e8e886a | met |
| Control outputs known after reset | no X | none X, RTL and netlist | make reset-known, e8e886a | met |
| MBIST and TAP on the final netlist | bench passes | 22 of 22 gate runs | sign-off gatesim, e8e886a | met |
| Coverage | 90% lines and branches | 99.5% and 95.9% | sign-off coverage, e8e886a | met |
| Mutants | 85% and 70% caught | 100% and 95% | sign-off mutants, e8e886a | met |
| Cells | about 53,000 | 55,027 with taps, 42,562 from synthesis | make check-targets, sign-off size, e8e886a | met |

The SRAM views of the kit are typical only, so paths through the SRAMs,
their power and the drop are estimates. The DRC deck checks a fifth of the
die's 10 um windows in each draw, and 56 windows over the bank interiors,
which hold only grid straps above the banks, came up in none of 16 draws.
ASAP7's LVS extracts no devices, and 1,447
of 29,315 compare points of the RTL check rest on random cycles. One control
mutant survives (a step memory read term of lane 1 whose only effect is an
extra read that the next reload discards); the sign-off's bench may only
watch the ports, so it cannot see it.

## Release 1.0

The hand-off of release 1.0 (commit 25d8d94) and the command that builds each
part are below. `make signoff` from a clean checkout builds all of them but
the drop at 1.25 times, which `make drop-125` adds after it.

| Deliverable | Built by | Where |
|---|---|---|
| GDS | `make gds` (copied by `make views`) | build/chives_dbf/7_2_gds.gds, build/chives_dbf/views/chives_dbf.gds |
| Final netlist with scan and BIST, with and without supply pins | `make views` | build/chives_dbf/views/chives_dbf.v, chives_dbf.pg.v |
| LEF abstract | `make views` | build/chives_dbf/views/chives_dbf.lef |
| Liberty timing model per corner (SS, TT, FF) | `make views` | build/chives_dbf/views/chives_dbf_{ss,tt,ff}.lib |
| SPEF per corner | `make views` | build/chives_dbf/views/chives_dbf_{ss,tt,ff}.spef |
| SDC per mode (func, mbist, shift) | `make views` | build/chives_dbf/views/chives_dbf_{func,mbist,shift}.sdc |
| Grid straps, via stacks and bump assignment | `make bumps` | [doc/power_grid.rst](doc/power_grid.rst) sections 1 to 3, signoff/chives_dbf.bumps.toml |
| Static drop of VDD and VSS at 1.25 times the workload power, with the bump currents | `make signoff`, then `make drop-125` | [doc/power_grid.rst](doc/power_grid.rst) section 4, [runs/drop_vdd_125.png](runs/drop_vdd_125.png), [runs/drop_vss_125.png](runs/drop_vss_125.png) |
| Integration notes | written from the runs | [doc/integration.rst](doc/integration.rst) |

Some figures are estimates: the kit's SRAM views are typical only, so SRAM
timing, SRAM power and the drop rest on them and on the specification's
fixed SRAM power. The DRC deck checks sampled 10 um windows of the die,
and the DRC draws of [runs/drc_windows.rst](runs/drc_windows.rst) give
their coverage. ASAP7's LVS traces metal to the cell pins without
extracting devices.

## Release 1.1

Release 1.1 (commit 2f73d20) is built from release 1.0's hold-repaired
routed database by the scripted change stage of [doc/spec.rst](doc/spec.rst),
section 13, with the RTL and testbench changes as patches in eco/fullscale/.
Its sign-off configuration is signoff/chives_dbf_fullscale.toml, with the
same locked limits, a frozen table on release 1.0's database and goals of
its own. The sign-off run with `--record` at 8c91242 ended in SIGNOFF PASS
([runs/excerpts/signoff_fullscale_8c91242.txt](runs/excerpts/signoff_fullscale_8c91242.txt)),
and the release run at 2f73d20 repeated it. `make signoff` in a fresh clone
of ecea931 built both releases and signed off both with SIGNOFF PASS, own
checks and views included, with layouts byte-identical to those runs
([runs/excerpts/make_signoff_ecea931.txt](runs/excerpts/make_signoff_ecea931.txt)).
Its figures against release 1.0's are below.

| Target | Limit | Release 1.0 | Release 1.1 | Source | Status |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 | +23.1 ps | +23.1 ps | sign-off slack, 8c91242 | met |
| Hold at FF and SS | slack >= 0 | +13.1 ps, +32.4 ps | +11.3 ps, +32.4 ps | sign-off slack, 8c91242 | met |
| Shift setup | slack >= 0 | +716.0 ps | +716.0 ps | sign-off slack, 8c91242 | met |
| Clock-pin slew at TT | <= 60 ps | 27.0 ps | 27.6 ps | sign-off clocks, 8c91242 | met |
| Static drop at 1x | <= 2.4% per rail | 0.975%, 0.820% | 0.975%, 0.820% (estimates) | sign-off ir, 8c91242 | met |
| Workload power | none | 58.94 mW | 58.96 mW | sign-off power, 8c91242 | recorded |
| Frozen start | ports, pins, pin order, outline, placement | n/a | 0 changes, 0 cells moved or removed | sign-off frozen, 8c91242 | met |
| Cells added | <= 220 (set before the run) | n/a | 182 | sign-off goals, 8c91242 | met |
| Nets rerouted | <= 600 (set before the run) | n/a | 357 | sign-off goals, 8c91242 | met |
| Equivalence of the final netlist | equal to the resynthesized netlist and the patched RTL | n/a | equal, scan_en at 0 | sign-off equiv and rtl, make fullscale-equivalence, 8c91242 | met |
| DRC of the added cells | every added cell in a checked window | n/a | 182 of 182 in 4 draws (default, 33, 25, 26) | sign-off drc, runs/fullscale_eco.rst | met |
| Scan, 9 chains | chains flush | 1,157 to 1,158 and 60 | chain 5 1,166, chain 8 66, others unchanged | make fullscale-checks | met |
| Coverage | 90% lines and branches | 99.5%, 95.9% | 99.46%, 95.92% | sign-off coverage, 8c91242 | met |
| Mutants | 85% and 70% caught | 100%, 95% | 100%, 95% | sign-off mutants, 8c91242 | met |
| Subcarrier rate, latency | as release 1.0 | 132.8 M/s, 9 cycles | 132.8 M/s, 9 cycles | sign-off goals, 8c91242 | met |

The hold loss of 1.8 ps is a new scan hop, from a flop on the output
buffer's gated clock into a new flag flop on an ungated leaf, 29 ps later.
The bench patch was tightened after the run at 8c91242 (6ac0b78), and the
release run checked it again. None of the sign-off's drawn mutants fell in
the new logic, and clipping cannot occur at SHIFT 15, so the testbench
checks that nothing is flagged there (runs/fullscale_eco.rst, section 6).

The hand-off of release 1.1 and the command that builds each part are
below. `make signoff` builds release 1.0, then the change, and signs off
both.

| Deliverable | Built by | Where |
|---|---|---|
| GDS | `make fullscale-gds` (copied by `make fullscale-views`) | build/chives_dbf_fullscale/7_2_gds.gds, build/chives_dbf_fullscale/views/chives_dbf.gds |
| Final netlist, LEF, Liberty and SPEF per corner, SDC per mode | `make fullscale-views` | build/chives_dbf_fullscale/views/ (the file names of release 1.0) |
| Patched RTL and testbench | `make fullscale-src` | build/chives_dbf_fullscale/src/ |
| Chip-level session on the views | `make fullscale-chip` | build/chives_dbf_fullscale/chip/chip_session.txt |
| Integration notes | written from the runs | [doc/integration.rst](doc/integration.rst), section 11 |

## Release 1.2

Release 1.2 (commit 04b984d) adds 31 groups of spare cells, 562 cells with
their ties, to release 1.1's hold-repaired routed database, by the scripted
stage of [doc/spec.rst](doc/spec.rst), section 14, so that a later change
can be made in metal only once the chip freezes the base layers. Every
spare input is tied to its idle level and every output is open, and no
spare is on a clock tree or a scan chain. The function, ports, pins,
outline, scan chains and every cell of release 1.1 stay as they are. Its
sign-off configuration is signoff/chives_dbf_spares.toml, with release
1.1's patched RTL and resynthesized netlist, a frozen table on release
1.1's database that keeps ports, pins, pin order, outline, placement, logic
and clock tree, and goals set before the layout run. The sign-off run with
`--record` at d8f16df ended in SIGNOFF PASS
([runs/excerpts/signoff_spares_d8f16df.txt](runs/excerpts/signoff_spares_d8f16df.txt)),
nine DRC draws together checked every spare and tie cell, and the release
run at 04b984d repeated the sign-off with the record check, 30 checks
passed. `make signoff` in a fresh clone of f3b5b2a built releases 1.0, 1.1
and 1.2 and signed off all three with SIGNOFF PASS, own checks, spare
inventory, dont_touch check and views included, in 51 minutes, with filled
layouts byte-identical to those runs
([runs/excerpts/make_signoff_f3b5b2a.txt](runs/excerpts/make_signoff_f3b5b2a.txt);
the first such run, of e62d51f, is in
[runs/excerpts/make_signoff_e62d51f.txt](runs/excerpts/make_signoff_e62d51f.txt)).
The change
is recorded in [runs/spares_eco.rst](runs/spares_eco.rst). Its figures
against release 1.1's are below.

| Target | Limit | Release 1.1 | Release 1.2 | Source | Status |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 | +23.1 ps | +23.1 ps | sign-off slack, d8f16df | met |
| Hold at FF and SS | slack >= 0 | +11.3 ps, +32.4 ps | +11.3 ps, +32.4 ps | sign-off slack, d8f16df | met |
| Shift setup | slack >= 0 | +716.0 ps | +716.0 ps | sign-off slack, d8f16df | met |
| Clock-pin slew at TT | <= 60 ps | 27.6 ps | 27.6 ps | sign-off clocks, d8f16df | met |
| Static drop at 1x | <= 2.4% per rail | 0.975%, 0.820% | 0.975%, 0.820% (estimates) | sign-off ir, d8f16df | met |
| Workload power | none | 58.96 mW | 58.96 mW (spares 0.35 uW leakage, Liberty at TT) | sign-off power, d8f16df | recorded |
| Frozen start | ports, pins, pin order, outline, placement, logic, clock tree | n/a | 0 changes, spares excepted | sign-off frozen, d8f16df | met |
| Cells added | <= 572 (set before the run) | 182 | 562, no hold buffer | sign-off goals, d8f16df | met |
| Nets rerouted | <= 240 (set before the run) | 357 | 139 (66 tie nets) | sign-off goals, d8f16df | met |
| Spare reach, every placed cell | a group within 40 um | n/a | 25.2 um worst | make spares-inventory, d8f16df | met |
| Spare reach, control unit registers | 2 flops (TAP: reset flops) and 8 gates within 20 um | n/a | at least 2 and 14 | make spares-inventory, d8f16df | met |
| Spare ties, kinds, chains, clocks | inputs at idle levels, outputs open, no barred kind | n/a | 1,178 inputs tied, 0 faults | make spares-inventory, d8f16df | met |
| Spare dont_touch | every spare, tie cell and tie net | n/a | 562 cells, 66 nets | make check-spares-db, make signoff of f3b5b2a | met |
| Equivalence of the final netlist | equal to the resynthesized netlist and the patched RTL | equal, scan_en at 0 | equal, scan_en at 0 | sign-off equiv and rtl, make spares-equivalence, d8f16df | met |
| Bench on the final netlist | passes | 24 of 24 | 24 of 24 | sign-off gatesim, d8f16df | met |
| DRC | no marker | 0 in 4 draws over every added cell | 0 in 9 draws over every spare and tie (59 tiles) | sign-off drc, d8f16df, runs/spares_eco.rst | met |
| Utilization | none for a change | 52.1% | 52.4% | make spares-checks, d8f16df | recorded |
| Subcarrier rate, latency | as release 1.0 | 132.8 M/s, 9 cycles | 132.8 M/s, 9 cycles | sign-off goals, d8f16df | met |

No figure of setup, hold or slew at SS or FF moved by more than 1 ps. Four
port figures at TT moved by 2 ps because the sign-off picked another
reference clock pin of equal standing (runs/spares_eco.rst, section 2).
The inventory of the groups is [eco/spares/inventory.tsv](eco/spares/inventory.tsv),
generated from the final layout by eco/spares/inventory.py, which also lists
the free spares nearest a cell or point for a later change
(`python3 eco/spares/inventory.py nearest --def build/chives_dbf_spares/7_1_fill.def --lef LEF... --cell NAME`).

![Spare groups of release 1.2](runs/chives_dbf_spares.png)

The picture shows the spare groups (`make spares-picture`) on release 1.1's
standard cells (light grey) and the banks (dark grey): the 21 grid groups
in red, the 6 control groups in blue and the 4 TAP groups, each with a
reset-capable flop, in green.

The hand-off of release 1.2 and the command that builds each part are
below. `make signoff` builds release 1.0, then release 1.1 and then
release 1.2, and signs off all three.

| Deliverable | Built by | Where |
|---|---|---|
| GDS | `make spares-gds` (copied by `make spares-views`) | build/chives_dbf_spares/7_2_gds.gds, build/chives_dbf_spares/views/chives_dbf.gds |
| Final netlist, LEF, Liberty and SPEF per corner, SDC per mode | `make spares-views` | build/chives_dbf_spares/views/ (the file names of release 1.0) |
| Filled database, the start of a later metal-only change | `make spares-fill` | build/chives_dbf_spares/7_1_fill.odb |
| Spare inventory | `make spares-inventory`, `make spares-inventory-file` | build/chives_dbf_spares/reports/spares_inventory.tsv, [eco/spares/inventory.tsv](eco/spares/inventory.tsv) |
| Chip-level session on the views | `make spares-chip` | build/chives_dbf_spares/chip/chip_session.txt |
| Integration notes | written from the runs | [doc/integration.rst](doc/integration.rst), section 12 |

## Release 1.3

Release 1.3 (commit 3677743) changes the function of release 1.2 in
metal only, with five of its spare cells and new wiring on M1 to M4, by
the scripted stage of [doc/spec.rst](doc/spec.rst), section 15. A beat
without `smp_first` at k = 4,095 still sets `overflow` by its sticky and
clear rules, but it is discarded without a beam and without a change of k,
and the sample staging resynchronises on the next beat with `smp_first`
(specification, section 5.3). The IDCODE becomes `0x1DB40001`. No cell was
created, moved, resized or removed, fill stayed, and M5 to M9 with V4 to
V9 are release 1.2's, so six masks are remade. The patch list is
[eco/overflow/patch_list.txt](eco/overflow/patch_list.txt), and the RTL,
bench and model changes are patches in eco/overflow/ applied after release
1.1's. Its sign-off configuration is signoff/chives_dbf_overflow.toml, with
release 1.3's patched RTL, resynthesized netlist and bench, a frozen table
on release 1.2's filled layout that keeps ports, pins, pin order, outline,
base layers and clock tree and holds M5 to M9 and V4 to V9, and goals of
no cell changed and 15 nets rerouted. The sign-off run with `--record` at 332bbe6 ended in SIGNOFF PASS, 29
checks
([runs/excerpts/signoff_overflow_332bbe6.txt](runs/excerpts/signoff_overflow_332bbe6.txt)),
three DRC draws together checked every window with a changed wire or a
used spare, and the release run at 3677743 repeated the sign-off with the
record check, 30 checks passed
([runs/excerpts/release_overflow_3677743.txt](runs/excerpts/release_overflow_3677743.txt)).
`make signoff` in a fresh clone of 1ee035b built releases 1.0 to 1.3 and
signed off all four with SIGNOFF PASS, own checks, inventories, mask list
and views included, in 62 minutes, with filled layouts byte-identical to
those runs
([runs/excerpts/make_signoff_1ee035b.txt](runs/excerpts/make_signoff_1ee035b.txt)).
The change is recorded in [runs/overflow_eco.rst](runs/overflow_eco.rst). Its figures
against release 1.2's are below.

| Target | Limit | Release 1.2 | Release 1.3 | Source | Status |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 | +23.1 ps | +23.1 ps | sign-off slack, 332bbe6 | met |
| Hold at FF and SS | slack >= 0 | +11.3 ps, +32.4 ps | +11.3 ps, +32.4 ps | sign-off slack, 332bbe6 | met |
| Shift setup | slack >= 0 | +716.0 ps | +716.0 ps | sign-off slack, 332bbe6 | met |
| Sample input paths, setup at SS | slack >= 0 | count_k[4] +98.2 ps | count_k[4] +96.4 ps | sign-off slack, 332bbe6, runs/overflow_eco.rst | met |
| Sample input paths, hold at FF | slack >= 0 | resync +38.8 ps | resync +24.4 ps | sign-off slack, 332bbe6 | met |
| Clock-pin slew at TT | <= 60 ps | 27.6 ps | 27.6 ps | sign-off clocks, 332bbe6 | met |
| Static drop at 1x | <= 2.4% per rail | 0.975%, 0.820% | 0.975%, 0.820% (estimates) | sign-off ir, 332bbe6 | met |
| Workload power | none | 58.96 mW | 58.96 mW | sign-off power, 332bbe6 | recorded |
| Frozen start | ports, pins, pin order, outline, base layers, clock tree, M5 to M9 and V4 to V9 | n/a | 0 changes in 17 items, no exception | sign-off frozen, 332bbe6 | met |
| Cells added, removed, resized, moved | 0 each (set before the sign-off run) | 562, 0, 0, 0 | 0, 0, 0, 0 | sign-off goals, 332bbe6 | met |
| Nets rerouted | <= 15, the patch list's count | 139 | 15 | sign-off goals, make check-overflow-wires, 332bbe6 | met |
| Held nets | every net outside the patch list as release 1.2 | n/a | 57,521 nets unchanged, new wires on M1 to M4 only | make check-overflow-wires, 332bbe6 | met |
| Masks remade | M1 to M4 and V1 to V3 at most | n/a | M2, M3, M4, V1, V2, V3 | make overflow-masks, eco/overflow/masks_changed.txt | met |
| Spare reach over free spares | 2 flops and 8 gates within 20 um of each control unit register | at least 2 and 14 | at least 2 and 14, no unit below | make overflow-inventory, 332bbe6 | met |
| Spare dont_touch | every free spare, tie cell and tie net | 562 cells, 66 nets | 557 cells, 66 nets | make check-overflow-db, 332bbe6 | met |
| Equivalence of the final netlist | equal to the resynthesized netlist and the patched RTL | equal, scan_en at 0 | equal, scan_en at 0 | sign-off equiv and rtl, make overflow-equivalence, 332bbe6 | met |
| Bench on the final netlist, test=overflow included | passes | 24 of 24 | 24 of 24 | sign-off gatesim, 332bbe6 | met |
| Coverage, mutants | 90% lines and branches, 85% and 70% caught | 99.5%, 95.9%; 100%, 95% | 99.5%, 95.9%; 96.7%, 95% | sign-off coverage and mutants, 332bbe6 | met |
| DRC | no marker | 0 in 9 draws over every spare | 0 in 3 draws over every changed wire and used spare | sign-off drc, 332bbe6, runs/overflow_eco.rst | met |
| Subcarrier rate, latency | as release 1.0 | 132.8 M/s, 9 cycles | 132.8 M/s, 9 cycles | sign-off goals, 332bbe6 | met |

No worst figure moved. The endpoints that moved by more than 1 ps, all on
the changed paths or beside the new 47 um wire, are listed with their causes
in runs/overflow_eco.rst, section 3.

![Release 1.3 metal change](runs/chives_dbf_overflow.png)

The picture shows the five used spares (green) and the wires that the change
added (magenta) and cut (orange) on release 1.2's standard cells (light
grey) and banks (dark grey) (`make overflow-picture`): the spares of g28
beside the sample staging with the 47 um branch south to the overflow
register, and the spare of g23 beside the TAP.

The hand-off of release 1.3 and the command that builds each part are
below. `make signoff` builds releases 1.0, 1.1, 1.2 and 1.3 in turn and
signs off all four.

| Deliverable | Built by | Where |
|---|---|---|
| GDS | `make overflow-gds` (copied by `make overflow-views`) | build/chives_dbf_overflow/7_2_gds.gds, build/chives_dbf_overflow/views/chives_dbf.gds |
| Masks to remake: M2, M3, M4, V1, V2, V3 | `make overflow-masks`, `make overflow-masks-file` | build/chives_dbf_overflow/reports/masks_changed.txt, [eco/overflow/masks_changed.txt](eco/overflow/masks_changed.txt) |
| Patch list | written by hand from release 1.2's netlist and the patched RTL | [eco/overflow/patch_list.txt](eco/overflow/patch_list.txt) |
| Final netlist, LEF, Liberty and SPEF per corner, SDC per mode | `make overflow-views` | build/chives_dbf_overflow/views/ (the file names of release 1.0) |
| Filled database | `make overflow-fill` | build/chives_dbf_overflow/7_1_fill.odb |
| Spare inventory over free spares | `make overflow-inventory`, `make overflow-inventory-file` | build/chives_dbf_overflow/reports/spares_inventory.tsv, [eco/overflow/inventory.tsv](eco/overflow/inventory.tsv) |
| Chip-level session on the views | `make overflow-chip` | build/chives_dbf_overflow/chip/chip_session.txt |
| Integration notes | written from the runs | [doc/integration.rst](doc/integration.rst), section 13 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model checks, the four-state reset run and the step read count
of the RTL, the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow through global placement with stitched scan chains,
the equivalence check of that netlist against the RTL, the early sign-off of
the placed design and the floorplan checks, and for release 1.1 the lock,
design and bench checks on the patched copy. `make signoff` rebuilds the
block from the RTL to the GDS, runs the whole sign-off and then the project's own
checks (scan shift through every chain, control outputs known after reset,
step memory reads, outline, utilization, bumps and SLVT share, each with its
bad inputs), and builds the hand-off views under build/chives_dbf/views with
`make views`, which checks them against the layout. It then builds the
release 1.1 change on that layout and runs its sign-off, equivalence, own
checks and views in the same way (`make signoff-fullscale`), and last the
release 1.2 spares on release 1.1's layout with their sign-off, spare
inventory and its bad layouts, equivalence, own checks and views (`make
signoff-spares`), and then the release 1.3 metal change on release 1.2's
filled layout with its sign-off, equivalence, wiring comparison, inventory,
`dont_touch` check, mask list and views, each with its bad inputs (`make
signoff-overflow`). For release 1.2, whose sources are release 1.1's, CI
only reads its sign-off configuration (`signoff validate`). For release
1.3, CI runs the lock, design and bench checks on its patched copy and the
small cases of the mask list and DRC window reader.

Other targets run outside CI:

| Target | What it does | Time |
|---|---|---|
| `make proof` | ring handshake proofs, without a depth bound (`make test-proof` runs six broken copies) | 7 min |
| `make drop-125` | drop of both rails at 1.25 times the workload power, maps and bump currents, after `make signoff` | 1 min |
| `make chip-session` | the views read into a chip-level timing session at each corner, and the abstract placed in a chip floorplan | 1 min |
| `make picture` | the layout picture of this page | 1 min |
| `make fullscale-picture` | the picture of the cells added by release 1.1 | 1 min |
| `make fullscale-chip` | the chip-level session on the release 1.1 views | 1 min |
| `make spares-picture` | the picture of the release 1.2 spare groups | 1 min |
| `make spares-chip` | the chip-level session on the release 1.2 views | 1 min |
| `make spares-timing` | the layout's own timing reports of release 1.2 before and after its hold stage | 2 min |
| `make test-fullscale-patch` | the change stage must stop on a patch list without the read data change | 1 min |
| `make overflow-picture` | the picture of the release 1.3 spares and wires | 1 min |
| `make overflow-chip` | the chip-level session on the release 1.3 views | 1 min |
| `make overflow-paths` | the layout's own timing of the changed and sample input paths, releases 1.2 and 1.3 | 2 min |
| `make overflow-bench-sim`, `make overflow-step-reads` | release 1.3's bench runs and step read count in the simulator | 3 min |

The build needs these installed tools:

- `signoff`, the sign-off command, which judges every result listed above
- a synthesis tool, a place-and-route tool, a simulator and an equivalence
  checker, named with their versions and steps in [tools/](tools/README.rst)
- OpenROAD and pngquant for the layout picture, KLayout for the GDS merge,
  Verilator, Python 3 with NumPy, SymbiYosys with Yosys, ABC and Z3 for the
  proofs, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`)

`build/` holds every generated file and is not committed.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, macro simulation models, bench tops of the own checks |
| model/ | bit-exact reference model, vector generator, weight error check |
| tests/cases/ | vectors generated by the model, and inputs of the own checks |
| constraints/ | SDC for the func, shift and mbist modes and for the flow |
| flow/ | layout flow: setup, floorplan, power grid, placement, scan, clock tree, routing, routed hold repair, ECO, release 1.1 change, release 1.2 spare groups, release 1.3 metal change (patch, held-net routing, cut and splice), views, chip-level session |
| eco/ | release 1.1: patches of the RTL and testbench, design file, patch list, read term, change stage make file and scripts; release 1.2: spare stage make file, control unit list, spare inventory and its generator; release 1.3: patches of the RTL, model and testbench, design file, patch list, mask list, spare inventory and their make files |
| scripts/ | own checks, drop analysis, GDS layer XOR, DRC window count, slack moves between sign-off runs |
| formal/ | ring handshake proof harness and job |
| signoff/ | sign-off configuration, the specification's limits, bump feed points, pending items |
| tools/ | tool command lines, synthesis script, equivalence job, versions |
| doc/ | specification, interface, integration notes, power grid, design review |
| runs/ | run table and records |
