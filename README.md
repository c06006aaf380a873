# Chives-DBF

Chives-DBF is one slice of the frequency-domain receive beam combiner of a
wideband phased-array radio unit. It takes eight antenna elements of one
carrier, one subcarrier at a time, and forms four partial beams. Each
element-beam weight is rotated once per subcarrier by a stored step phasor and
is reloaded every 64 subcarriers from an exact checkpoint. A 256-bit downlink
bus crosses the block west to east through two register stages. The block is
one flat level, `chives_dbf`, in ASAP7 at 1.0625 GHz, with 12 SRAM macros,
full scan, memory BIST, an IEEE 1149.1 TAP and a byte-serial register ring.

![Layout](runs/chives_dbf_layout.png)

The picture shows the placed block at commit 0ef6744 (`make picture`): the
checkpoint banks at the north and south edges, the bus stages at the west
and east ends of the channel between them, and the step memories below the
north banks.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes and hand-off
views are in [doc/integration.rst](doc/integration.rst), the power grid is in
[doc/power_grid.rst](doc/power_grid.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

The block is signed off: the full sign-off run of the layout at commit
0ef6744 (RTL frozen at 47e1e9e, flow of e5cd48d) ended in SIGNOFF PASS, and
the project's own checks passed on the same layout. Its record is
[runs/signoff_pass.rst](runs/signoff_pass.rst), and its figures are in
[runs/signoff.csv](runs/signoff.csv). `make signoff` from a clean checkout of
be1d6d6 rebuilt the same figures and passed again, the record check included
([runs/make_signoff_clean.rst](runs/make_signoff_clean.rst)). After the bench
gained one more case, the whole sign-off was run again at 8868b00 on the same
layout and passed with the same figures.

One target that the sign-off command does not measure is missed:
utilization is 51.0% against 52%, because the bump pads set the smallest die
(signoff/pending). Each target and its measured figure are below.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps, func and mbist | +16.3 ps | sign-off slack, 0ef6744 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.1 ps (FF), +30.3 ps (SS) | sign-off slack, 0ef6744 | met |
| Ring clock 100 MHz, TCK 50 MHz, scan shift 100 MHz | slack >= 0 | shift setup +713.6 ps | sign-off slack, 0ef6744 | met |
| Port budgets, drivers, loads, derates, modes | as the specification | 31 of 31 items | sign-off sdc, 0ef6744 | met |
| Subcarrier rate | >= 92 M/s | 132.8 M/s (8 cycles) | bench `test=workload`, 0ef6744 | met |
| Latency over the subcarrier interval | <= 10 cycles | 9 (17 cycles at 4 lanes) | bench `test=workload`, 0ef6744 | met |
| Weight error between reloads | < -40 dB | -54.8 dB | model/check_error.py, 0ef6744 | met |
| Clock-pin slew at TT | <= 60 ps | 34.1 ps | sign-off clocks, 0ef6744 | met |
| Static drop at 1x workload power (3% at 1.25x) | <= 2.4% per rail | VDD 0.99%, VSS 0.79% (estimate, fixed SRAM power) | sign-off ir, 0ef6744 | met |
| Workload power | none | 58.55 mW, 28.13 mW of it SRAM | sign-off power, 0ef6744 | recorded |
| Outline | 2:1 | 238.0 x 119.0 um | make check-targets, 0ef6744 | met |
| Utilization at RTL freeze | 52% | 51.0% | make check-targets, 0ef6744 | missed, pending |
| SLVT share | <= 35% of cells | 11.5% (6,291 of 54,918 with taps) | make check-targets, 0ef6744 | met |
| Bumps, 50 um checkerboard, pads inside the die | as the specification | 10 bumps, 90 feed points | make check-targets, 0ef6744 | met |
| Signal layers | M1 to M7, M8 and M9 supply only | no signal above M7 | sign-off routing, make check-layout, 0ef6744 | met |
| Routing and DRC | no marker | 0 router markers, 0 DRC markers (three draws of 58 of 288 windows) | sign-off routing and drc, 0ef6744 | met |
| LVS | every pin on its net | 7 of 7 items (metal traced, no devices) | sign-off lvs, 0ef6744 | met |
| Scan, 9 chains | chains flush | 8 x 1,157 or 1,158 and 1 x 60 flops | make scan-shift, 0ef6744 | met |
| Control outputs known after reset | no X | none X, RTL and netlist | make reset-known, 0ef6744 | met |
| MBIST and TAP on the final netlist | bench passes | 22 of 22 gate runs | sign-off gatesim, 0ef6744 | met |
| Coverage | 90% lines and branches | 99.5% and 95.9% | sign-off coverage, 0ef6744 | met |
| Mutants | 85% and 70% caught | 100% and 90% | sign-off mutants, 0ef6744 | met |
| Cells | about 53,000 | 54,918 with taps, 42,562 from synthesis | make check-targets, sign-off size, 0ef6744 | met |

The SRAM views of the kit are typical only, so paths through the SRAMs,
their power and the drop are estimates. The DRC deck ran on three draws of a
fifth of the die's windows each, ASAP7's LVS extracts no devices, and 1,462 of 29,315 compare
points of the RTL check rest on random cycles. The run record lists these and
the two surviving mutants.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model checks, the sign-off command's lock, design and bench
checks, the layout flow through global placement with stitched scan chains,
the equivalence check of that netlist against the RTL, the early sign-off of
the placed design and the floorplan checks. `make signoff` rebuilds the block
from the RTL to the GDS, runs the whole sign-off and then the project's own
checks (scan shift through every chain, control outputs known after reset,
outline, bumps and SLVT share), and builds the hand-off views (GDS, LEF,
Liberty and SPEF for each corner, netlist, SDC for each mode) under
build/chives_dbf/views with `make views`, which checks them against the
layout.

The build needs these installed tools:

- `signoff`, the sign-off command, which judges every result listed above
- a synthesis tool, a place-and-route tool, a simulator and an equivalence
  checker, named with their versions and steps in [tools/](tools/README.rst)
- OpenROAD and pngquant for the layout picture, KLayout for the GDS merge,
  Verilator, Python 3 with NumPy, and the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME`)

`build/` holds every generated file and is not committed.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, macro simulation models, pending bench items |
| model/ | bit-exact reference model, vector generator, weight error check |
| tests/cases/ | vectors generated by the model, and inputs of the own checks |
| constraints/ | SDC for the func, shift and mbist modes and for the flow |
| flow/ | layout flow: setup, floorplan, power grid, placement, scan, clock tree, routing, ECO |
| scripts/ | own checks |
| signoff/ | sign-off configuration, the specification's limits, bump feed points, pending items |
| tools/ | tool command lines, synthesis script, equivalence job, versions |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
