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
in release 1.3's slot, is the 1.125 GHz grade.

![Layout](runs/chives_dbf_layout.png)

The picture shows the placed block at commit 71c0a0e (`make picture`), whose
placement the signed-off layout of e8e886a keeps. The checkpoint banks are at
the north and south edges, the bus stages at the ends of the channel between
them, and the step memories below the north banks.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes and hand-off
views are in [doc/integration.rst](doc/integration.rst), the power grid is in
[doc/power_grid.rst](doc/power_grid.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Releases

The releases and the verdict of each release run (`signoff run ... --release`)
are below.

| Release | Commit | Core clock | What changed | Sign-off |
|---|---|---|---|---|
| 1.0 | 25d8d94 | 941 ps | first release, built from the RTL | SIGNOFF PASS ([excerpt](runs/excerpts/release_25d8d94.txt)) |
| 1.1 | 2f73d20 | 941 ps | four sticky full-scale flags in FULLSCALE (0x05), 182 cells added to release 1.0's routed layout | SIGNOFF PASS ([excerpt](runs/excerpts/release_fullscale_2f73d20.txt)) |
| 1.2 | 04b984d | 941 ps | 31 groups of spare cells, 562 cells with their ties, added to release 1.1's routed layout | SIGNOFF PASS ([excerpt](runs/excerpts/release_spares_04b984d.txt)) |
| 1.3 | 3677743 | 941 ps | overflow resynchronisation and IDCODE `0x1DB40001` in metal only, with five spares, masks M2 to M4 and V1 to V3 remade | SIGNOFF PASS ([excerpt](runs/excerpts/release_overflow_3677743.txt)) |

Each release's change, sign-off runs, figures against the release before it,
caveats, pictures and hand-off are in [doc/releases.rst](doc/releases.rst),
release 1.3 in section 2 down to release 1.0 in section 5. Section 1
describes release 2.0, the 1.125 GHz grade.

## Status

Release 1.3 at commit 3677743 is the current hand-off. Every release from
1.0 to 1.3 is signed off with nothing open, and signoff/pending is empty.
The figures below are release 1.3's. The sign-off figures come from its run
with `--record` at 332bbe6, which the release run at 3677743 repeated with
the same figures, and the figures of the project's own checks from
`make overflow-checks` on the same layout
([runs/overflow_eco.rst](runs/overflow_eco.rst)). Some figures were not
measured again on release 1.3. The utilization at RTL freeze, the router's
drop at 1.25 times (`make drop-125`) and the cell count with taps are those
of release 1.0's layout at e8e886a, and the weight error is that of the
lane arithmetic (model/check_error.py,
[runs/weight_error.rst](runs/weight_error.rst)), which no release changed.
Figures that rest on the kit's typical-only SRAM views are estimates. What
each release's checks sampled or left out is listed with it in
[doc/releases.rst](doc/releases.rst).

Each target and release 1.3's figure are below.

| Target | Limit | Release 1.3 | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps, func and mbist | +23.1 ps | sign-off slack, 332bbe6 | met |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +11.3 ps (FF), +32.4 ps (SS) | sign-off slack, 332bbe6 | met |
| Ring clock 100 MHz, TCK 50 MHz, scan shift 100 MHz | slack >= 0 | shift setup +716.0 ps | sign-off slack, 332bbe6 | met |
| Port budgets, drivers, loads, derates, modes | as the specification | 31 of 31 items | sign-off sdc, 332bbe6 | met |
| Subcarrier rate | >= 92 M/s, one subcarrier every 8 cycles | 132.8 M/s (8 cycles) | sign-off goals, 332bbe6 | met |
| Latency over the subcarrier interval | <= 10 cycles | 9 (17 cycles at 4 lanes) | sign-off goals, 332bbe6 | met |
| Weight error between reloads | < -40 dB | -54.8 dB | model/check_error.py | met |
| Clock-pin slew at TT | <= 60 ps | 27.6 ps | sign-off clocks, 332bbe6 | met |
| Static drop at 1x workload power (3% at 1.25x) | <= 2.4% per rail | VDD 0.975%, VSS 0.820% (estimate, fixed SRAM power) | sign-off ir, 332bbe6 | met |
| Static drop at 1.25x workload power | <= 3% per rail | VDD 1.22%, VSS 1.02% scaled; router 1.14% and 0.95% on release 1.0's layout (estimates) | sign-off ir scaled, 332bbe6; make drop-125, e8e886a | met |
| Workload power | none | 58.96 mW, of it 8 x 3 mW and 4 x 1 mW SRAM | sign-off power, 332bbe6 | recorded |
| Outline | 2:1, die area <= 27,810 um2 | 235.6 x 117.8 um, 27,754 um2, unchanged since release 1.0 | sign-off goals and frozen, 332bbe6 | met |
| Utilization at RTL freeze | 52% | 52.0% at freeze; 52.4% with release 1.2's spares | make check-targets, e8e886a; make overflow-checks | met |
| SLVT share | <= 35% of cells | 12.4% | make overflow-checks | met |
| Bumps, 50 um checkerboard, pads inside the die | as the specification | 10 bumps, 90 feed points, M8 and M9 held from release 1.2 | make overflow-checks; sign-off frozen, 332bbe6 | met |
| Signal layers | M1 to M7, M8 and M9 supply only | no signal above M7, new wires on M1 to M4 only | sign-off routing, make check-overflow-wires, 332bbe6 | met |
| Routing and DRC | no marker | 6 of 6 routing items; 0 DRC markers in 3 draws over every changed wire and used spare | sign-off routing and drc, 332bbe6 | met |
| LVS | every pin on its net | 7 of 7 items (metal traced, no devices) | sign-off lvs, 332bbe6 | met |
| Equivalence of the final netlist | equal to the resynthesized netlist and the patched RTL | equal, scan_en at 0 | sign-off equiv and rtl, make overflow-equivalence, 332bbe6 | met |
| Scan, 9 chains | chains flush | release 1.1's lengths: chain 5 1,166, chain 8 66, the others 1,157 or 1,158 flops | make overflow-checks | met |
| Control outputs known after reset | no X | none X, RTL and netlist | make overflow-checks | met |
| MBIST and TAP on the final netlist | bench passes | 24 of 24 gate runs, `test=overflow` included | sign-off gatesim, 332bbe6 | met |
| Coverage | 90% lines and branches | 99.5% and 95.9% | sign-off coverage, 332bbe6 | met |
| Mutants | 85% and 70% caught | 96.7% and 95% | sign-off mutants, 332bbe6 | met |
| Cells | about 53,000 | 42,837 from synthesis; release 1.0 55,027 with taps | sign-off figures, 332bbe6; make check-targets, e8e886a | met |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model checks, the four-state reset run and the step read count
of the RTL, the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow through global placement with stitched scan chains,
the equivalence check of that netlist against the RTL, the early sign-off of
the placed design and the floorplan checks, and for release 1.1 the lock,
design and bench checks on the patched copy. For release 1.2, whose sources
are release 1.1's, CI only reads its sign-off configuration (`signoff
validate`). For release 1.3, CI runs the lock, design and bench checks on
its patched copy and the small cases of the mask list and DRC window
reader.

`make signoff` rebuilds the block from the RTL to the GDS, runs the whole
sign-off and then the project's own checks (scan shift through every chain,
control outputs known after reset, step memory reads, outline, utilization,
bumps and SLVT share, each with its bad inputs), and builds the hand-off
views under build/chives_dbf/views with `make views`, which checks them
against the layout. It then builds releases 1.1, 1.2 and 1.3 in turn, each
on the layout of the one before, and runs the sign-off, equivalence, own
checks and views of each with their bad inputs (`make signoff-fullscale`,
`make signoff-spares` with the spare inventory, `make signoff-overflow` with
the wiring comparison, inventory, `dont_touch` check and mask list). The
parts that each release hands off are listed in
[doc/releases.rst](doc/releases.rst).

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
| doc/ | specification, interface, integration notes, power grid, design review, releases |
| runs/ | run table and records |
