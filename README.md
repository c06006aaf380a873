# Chives-DBF

Chives-DBF is one slice of the frequency-domain receive beam combiner of a
wideband phased-array radio unit. It takes eight antenna elements of one
carrier, one subcarrier at a time, and forms four partial beams. Each
element-beam weight is rotated once per subcarrier by a stored step phasor and
is reloaded every 64 subcarriers from an exact checkpoint. A 256-bit downlink
bus crosses the block west to east through two register stages. The block is
one flat level, `chives_dbf`, in ASAP7, with 12 SRAM macros, full scan,
memory BIST, an IEEE 1149.1 TAP and a byte-serial register ring. Releases
1.0 to 1.3 are the 1.0625 GHz grade. Release 2.0, a new base-layer revision
in release 1.3's slot, is the 1.125 GHz grade. Release 3.0 is a three-lane
part of the same slice on an outline of its own. Release 4.0 is the 1.0625
GHz grade again in release 1.3's slot, with 3.0 mW less power than release
1.3 but 2.3 mW over its power goal, and is not signed off.

![Release 4.0 layout](runs/chives_dbf_lowpower.png)

The picture shows release 4.0's filled layout at 139eaad (`make
lp-picture`): SLVT cells red, LVT blue, RVT grey, spare groups green, the
checkpoint banks at the north and south edges in dark grey, and the bus
stages at the ends of the channel between them.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes and hand-off
views are in [doc/integration.rst](doc/integration.rst), the power grid is in
[doc/power_grid.rst](doc/power_grid.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Releases

The releases and the verdict of the sign-off run of each are below.

| Release | Commit | Core clock | What changed | Sign-off |
|---|---|---|---|---|
| 1.0 | 25d8d94 | 941 ps | first release, built from the RTL | SIGNOFF PASS, release run ([excerpt](runs/excerpts/release_25d8d94.txt)) |
| 1.1 | 2f73d20 | 941 ps | four sticky full-scale flags in FULLSCALE (0x05), 182 cells added to release 1.0's routed layout | SIGNOFF PASS, release run ([excerpt](runs/excerpts/release_fullscale_2f73d20.txt)) |
| 1.2 | 04b984d | 941 ps | 31 groups of spare cells, 562 cells with their ties, added to release 1.1's routed layout | SIGNOFF PASS, release run ([excerpt](runs/excerpts/release_spares_04b984d.txt)) |
| 1.3 | 3677743 | 941 ps | overflow resynchronisation and IDCODE `0x1DB40001` in metal only, with five spares, masks M2 to M4 and V1 to V3 remade | SIGNOFF PASS, release run ([excerpt](runs/excerpts/release_overflow_3677743.txt)) |
| 2.0 | 445ccca | 888 ps | the 1.125 GHz grade: release 1.3's function synthesized and laid out again in release 1.3's slot, with spare groups, judged by release 1.3's bench with its CLEAR alignment corrected (grade_1125/tb.patch) | SIGNOFF PASS, release run ([excerpt](runs/excerpts/release_1125_445ccca.txt)); before the bench patch SIGNOFF FAIL at 977db7e ([excerpt](runs/excerpts/release_1125_977db7e.txt)) |
| 3.0 | 00984db | 941 ps | the three-lane part: release 1.3's function with `LANES = 3` and IDCODE `0x0DB30001`, 11 SRAMs, a 223.6 x 111.8 um outline at 52% with its die goal | SIGNOFF PASS, release run ([excerpt](runs/excerpts/release_3lane_00984db.txt)) |
| 4.0 | b146b41 | 941 ps | power-recovered: release 1.3's function laid out again in its slot with accumulator clock gates, no operand copies, delay cells for hold, larger tree clusters and power-priced placement; 58.31 mW against release 1.3's 61.33 over the busy span, goal 56.0 | not signed off: SIGNOFF FAIL on its power goal alone, record run at 448f253 ([excerpt](runs/excerpts/signoff_window_lowpower_448f253.txt)); SIGNOFF OPEN with the goal in signoff/pending at c8bd3ee ([excerpt](runs/excerpts/signoff_window_lowpower_open_c8bd3ee.txt)) |

Each release's change, sign-off runs, figures against the release before it,
caveats, pictures and hand-off are in [doc/releases.rst](doc/releases.rst),
release 4.0 in section 1 down to release 1.0 in section 7.

## Status

Release 4.0 at commit b146b41 is not signed off. The specification takes
the peak workload's power over the span in which every lane is busy, from
the first sample beat to the last beam beat, and over that span release
4.0's layout draws 58.315 mW against its goal of at most 56.0 mW; its run
with `--record` at 448f253 ended in SIGNOFF FAIL on that goal alone
([excerpt](runs/excerpts/signoff_window_lowpower_448f253.txt)), and with
the item in signoff/pending its run at c8bd3ee ended in SIGNOFF OPEN, 29
checks passed and the record at 19 of 19
([excerpt](runs/excerpts/signoff_window_lowpower_open_c8bd3ee.txt)). The measures left moved the power by 0.2
mW or less each, against the 2.3 mW asked
([runs/power_window.rst](runs/power_window.rst), section 4). Release 1.3
(3677743) is the signed-off hand-off of the 1.0625 GHz grade, release 2.0
at 445ccca that of the 1.125 GHz grade and 3.0 at 00984db that of the
three-lane part: their layouts, rebuilt byte-identical, ended in SIGNOFF
PASS with `--record` over the busy span, as did releases 1.0 to 1.2
([runs/power_window.rst](runs/power_window.rst), section 2). Every
configuration sets that span as its power window, and `make
power-windows` checks each against its bench.

Open items, in signoff/pending: release 4.0's power goal (above), and as
rows of the project's own, release 4.0's mutant 13 survives without a
test or proof, and 97 of releases 2.0 and 4.0 and 98 of the part are
caught only by the own step read check; one of the part's 206 DRC windows
with cells, of decap and filler cells alone, came up in none of 261
seeded draws, and five of release 4.0's 217, at the die's edges, in none
of its 16. The other survivors are proved unobservable (`make
p3-proof-mutants`, `g2-proof-write_index`, `lp-proof-write_index`,
`lp-proof-bank_enable`). `.ci/run` passed on a fresh clone of 68d16ed
with an empty HOME in 692 s, the power window steps included.

The power and drop figures below come from the runs over the busy span
(4.0 at 448f253, 3.0, 2.0 and 1.3 at b67502d) and the own drop checks on
them (`make lp-drop`, `p3-drop`, `g2-drop`, and `make drop-125` on release
1.0's layout for 1.3). The other figures of release 4.0 come from its run
at 139eaad and its own checks on that layout (`make lp-checks`,
`lp-chip`), 3.0's from its runs at 04c09e1 and 00984db and `make signoff`
of 00984db, 2.0's from its runs at 9b24fb7, b2886ea and 445ccca and `make
signoff` of 445ccca, 1.3's from its run at 332bbe6 and `make
overflow-checks`; the runs over the busy span repeated every recorded
figure but the power. The weight error is that of the lane arithmetic
([runs/weight_error.rst](runs/weight_error.rst)). Figures that rest on
typical-only SRAM views are estimates.

`make signoff` was last run whole in a fresh clone of b146b41, before the
power window: it built releases 1.0 to 1.3, 2.0, 3.0 and 4.0 in 131
minutes and exited with 0 ([excerpt](runs/excerpts/make_signoff_b146b41.txt)).
The layouts built from this tree are byte-identical to those, and each
sign-off run over the busy span was run on its own.

Each target and the figures of releases 4.0, 3.0, 2.0 and 1.3 are below.

| Target | Limit | Release 4.0, 941 ps | Release 3.0, 941 ps | Release 2.0, 888 ps | Release 1.3, 941 ps | Status |
|---|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0, func and mbist | +22.3 ps | +30.6 ps | +26.0 ps | +23.1 ps | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +32.0 ps (SS), +12.8 ps (FF) | +34.4 ps (SS), +12.4 ps (FF) | +33.1 ps, +11.0 ps | +32.4 ps, +11.3 ps | met |
| Ring clock 100 MHz, TCK 50 MHz, scan shift 100 MHz | slack >= 0 | shift setup +682.7 ps | shift setup +721.1 ps | +646.8 ps | +716.0 ps | met |
| Port budgets, drivers, loads, derates, modes | the chip's budgets in ps | 31 of 31 items; worst port +69.2 ps (`smp_first`, chip session) | 31 of 31 items; worst port +87.4 ps (`smp_valid`, chip session) | 31 of 31; +90.7 ps (`smp_first`) | 31 of 31; +61.5 ps (`smp_valid`) | met |
| Subcarrier rate | >= 92 M/s at 1.x and 3.0, >= 140 M/s at 2.0 | 132.8 M/s (8 cycles) | 96.6 M/s (11 cycles) | 140.8 M/s (8 cycles) | 132.8 M/s | met |
| Latency over the subcarrier interval | <= 10 cycles | 9 (17 cycles) | 9 (20 cycles) | 9 (17 cycles) | 9 | met |
| Weight error between reloads | < -40 dB | -54.8 dB | -54.8 dB (same lane) | -54.8 dB | -54.8 dB | met |
| Clock-pin slew | <= 60 ps | 33.5 ps at TT (sign-off); 38.5, 27.3, 22.0 ps at SS, TT, FF | 31.8 ps at TT (sign-off); 33.5, 23.3, 18.3 ps at SS, TT, FF | 34.1 ps; 35.6, 24.8, 19.5 ps | 27.6 ps at TT | met |
| Static drop at 1x workload power, busy span | <= 2.4% per rail | VDD 0.947%, VSS 0.795% | VDD 1.122%, VSS 1.067% | 1.057%, 0.890% | 1.000%, 0.840% | met |
| Static drop at 1.25x workload power, busy span | <= 3% per rail | VDD 1.115%, VSS 0.938% (router) | VDD 1.298%, VSS 1.312% (router) | 1.250%, 1.033% | 1.17%, 0.97% (1.0's layout) | met |
| Workload power, busy span | <= 56.0 mW at 4.0, none before | 58.31 mW (goal <= 56.0) | 53.66 mW | 65.16 mW | 61.33 mW | not met at 4.0 |
| Outline | 2:1; die area <= 25,050 um2 at 3.0, <= 27,760 um2 at 2.0 | release 1.3's slot, 27,754 um2 (frozen) | 223.6 x 111.8 um, 24,998 um2 (goal) | 235.6 x 117.8 um, 27,754 um2, release 1.3's slot (frozen) | same | met |
| Utilization | 52% at RTL freeze; 3.0's band 51.5 to 52.5%, 2.0's 52.3 to 53.3% | 50.8% (band 50.3 to 51.3%) | 52.0% | 52.8% | 52.4% | met |
| SLVT share | <= 35% of cells | 9.6% (5,100 of 53,273) | 6.9% (3,196 of 46,189) | 13.0% (7,374 of 56,860) | 12.4% | met |
| Bumps, 50 um checkerboard, pads inside the die | as the specification | 10 bumps, 90 feed points | 8 bumps, 72 feed points | 10 bumps, 90 feed points | same | met |
| Signal layers | M1 to M7, M8 and M9 supply only | no signal above M7 | no signal above M7 | same | same | met |
| Routing and DRC | no marker | 6 of 6 routing items; none in 16 draws over 212 of 217 windows with cells (`make lp-drc-windows`; five edge windows not drawn) | 6 of 6 routing items; none in 18 draws over 205 of 206 windows with cells (`make p3-drc-windows`; one window of decap cells not drawn) | 6 of 6; none in 16 draws over every window with cells (217 of 288) | 0 in 3 draws over every change | met; at 3.0 one and at 4.0 five windows unchecked |
| LVS | every pin on its net | 7 of 7 items | 7 of 7 items (metal traced, no devices) | 7 of 7 | 7 of 7 | met |
| Equivalence of the final netlist | equal to synthesis and RTL | equal, scan_en at 0; MAC and rotation lanes equal to release 1.3's | equal, scan_en at 0 | equal | equal | met |
| Scan, 9 chains | chains flush | 8 x 1,102 or 1,103 and 1 x 66 flops | 8 x 989 or 990 and 1 x 66 flops | 8 x 1,158 or 1,159, 1 x 66 | 1,157 to 1,166, 66 | met |
| Control outputs known after reset | no X | none X | none X, RTL and netlist | none X | none X | met |
| Bench on RTL and netlists | every run passes | 12 of 12 runs, 24 of 24 gate runs | 12 of 12 runs (17 of 17 items), 24 of 24 gate runs | same | same | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.5%, 95.9%; 90%, 95% (survivors 0, 13, 30, 97) | 99.5%, 96.6%; 90%, 95% (survivors 1, 2, 29, 98) | 99.5%, 95.9%; 96.7%, 95% | same as 2.0 | met |
| Spare groups | release 1.2's kinds, ties and reach | 619 spare and tie cells in 34 groups | 637 spare and tie cells, worst reach 24.3 um | 600 cells, 72 tie nets | 557 free cells | met |
| Cells | about 53,000 at four lanes | 40,966, 53,273 | 34,040 from synthesis, 46,189 with taps | 43,882, 56,860 | 42,837, 55,771 | met |
## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

For release 1.0 it runs the model checks, the four-state reset run and the
step read count of the RTL, the sign-off command's lock, design, bench,
coverage and mutant checks, its power window against the span measured on
its bench, the layout flow through global placement with
stitched scan chains, the equivalence of that netlist with the RTL, the
early sign-off of the placed design and the floorplan checks. Releases 1.1
and 1.3 get the lock, design and bench checks on their patched copies,
release 1.3 also the small cases of the mask list and DRC window reader,
and release 1.2 a read of its configuration (`signoff validate`). Release
2.0 gets the same checks on its patched bench, its flow at 888 ps through
global placement, its early sign-off and its floorplan checks. Release
3.0's and 4.0's lock, design and bench checks, flows through global
placement, floorplan checks, equivalence and early sign-off run beside the
others (`make ci-3lane`, `make ci-lowpower`), with release 4.0's power
window and the window check's bad cases.

`make signoff` rebuilds the block from the RTL to the GDS, runs the whole
sign-off, the own checks (scan shift through every chain, control outputs
known after reset, step memory reads, outline, utilization, bumps and SLVT
share, each with its bad inputs) and the views (`make views`). It then
builds releases 1.1, 1.2 and 1.3 on the layout of the one before, with the
sign-off, equivalence, own checks and views of each and the spare, wiring
and mask checks; release 2.0 at 888 ps with its own checks, clock-pin slew,
spare checks, pin table, views, chip session and drop; release 3.0 with its
floorplan and own checks; and last release 4.0 with its own checks, unit
proofs and power breakdown (`make signoff-1125`, `signoff-3lane`,
`signoff-lowpower`). After each sign-off run it checks that release's
power window against its bench (`make power-window-NAME`). What each
release hands off is in doc/releases.rst.

Targets that run outside CI, such as the pictures, the chip-level sessions
and the proofs, are listed in [runs/README.rst](runs/README.rst), section 3.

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
| constraints/ | SDC for the func, shift and mbist modes and for the flow, of each grade |
| flow/ | layout flow: setup, floorplan, power grid, placement, scan, clock tree, routing, routed hold repair, ECO, release 1.1 change, release 1.2 spare groups, release 1.3 metal change (patch, held-net routing, cut and splice), views, chip-level session |
| eco/ | release 1.1: patches of the RTL and testbench, design file, patch list, read term, change stage make file and scripts; release 1.2: spare stage make file, control unit list, spare inventory and its generator; release 1.3: patches of the RTL, model and testbench, design file, patch list, mask list, spare inventory and their make files |
| grade_1125/ | release 2.0: design file, make file, layout settings, pin table of release 1.3's slot, spare inventory |
| lowpower/ | release 4.0: RTL patch, design file, make files (power report and breakdown, unit proofs, own checks), layout settings, grid notes, spare inventory |
| part_3lane/ | release 3.0: patches, design file, make files, layout settings, floorplan script and check with bad floorplans, targets check, spare inventory |
| scripts/ | own checks, clock-pin slew, drop analysis, GDS layer XOR, DRC window count, slack moves between sign-off runs, pin table, pictures |
| formal/ | ring handshake proof harness and job |
| signoff/ | sign-off configuration, the specification's limits, bump feed points, pending items |
| tools/ | tool command lines, synthesis script, equivalence job, versions |
| doc/ | specification, interface, integration notes, power grid, design review, releases |
| runs/ | run table and records |
