==========================================
Layout of the netlist at commit a7abbb1
==========================================

The RTL at commit a7abbb1 (LANES = 4) was synthesized with ``make synth``
into a scratch build (44,614 cells, 9,388 registers, 12,461 um2 of synthesis
area with macros) and laid out by the flow of the same commit, unchanged, on
the trial die of 242 x 121 um. It is the first layout of the RTL that was
shortened for 941 ps.

1 Results
=========

The stages gave the figures below, setup at SS and hold at FF, from
``constraints/flow.sdc``. The routed row uses extracted wires.

===============  ==========  ========  ==========  =========  =====  ==========
Stage            Setup WNS   TNS       Hold WNS    Cells      DRC    Area um2
===============  ==========  ========  ==========  =========  =====  ==========
4_1_gplace       -34.7 ps    -110.8    n/a         n/a        n/a    n/a
4_2_place        +16.6 ps    0         n/a         50,697     n/a    7,686
5_2_cts          +17.6 ps    0         +10.0 ps    n/a        n/a    n/a
6_1_groute       +11.6 ps    0         +10.0 ps    n/a        n/a    n/a
6_2_droute       +23.4 ps    0         +7.2 ps     54,986     0      8,072
===============  ==========  ========  ==========  =========  =====  ==========

The cell counts include the 3,586 taps and leave out fill and decap. The
routed design holds 3,190 SLVT cells, 5.8% of them. Utilization over the core
is 47.8% placed, and 49.3% routed with 5,969 um2 of macros.

The placed timing of ``constraints/func.sdc`` and ``constraints/mbist.sdc``
from ``make place-timing`` was +16.6 ps in both modes, with ideal clocks. The
routed timing of each mode from ``make route-timing`` is below.

======  ===========  ===========
Mode    Setup WNS    Hold WNS
======  ===========  ===========
func    +23.4 ps     +7.2 ps
mbist   +23.4 ps     +7.2 ps
shift   +709.7 ps    +7.2 ps
======  ===========  ===========

The core clock tree reaches 9,260 sinks, and the macros from its leaves, at 240 to 261 ps with
20.5 ps of skew and at most 44.9 ps of slew at a register. Scan stitching
gave eight core chains of 1,157 and 1,158 flops and a ring chain of 59.
``make check-floorplan`` passed. Global routing ended without overflow (62
gcell edges over the derated capacity, all with free tracks), and detailed
routing with no violation. The busiest channel cut (x = 170 um) used 44% of
the M4 tracks and 61% of the M6 tracks, straps included.

2 Not checked
=============

Sign-off has not been run on this layout. The layout picture in this folder
is of this run's placement.
