====================
Chives-DBF run table
====================

Each run that decided something has a record in this folder. The table below
gives one row for each, newest last. Timing is at SS for setup and FF for hold,
in ps. The area counts standard cells with taps, without fill and decap.
Synthesis rows give the synthesis tool's estimate of slack and the cell area
without taps.

1 Runs
======

The runs so far are below. (1) is the layout's own timing of the worst
``smp_valid`` path, not of the block. (2) is release 2.0's first global placement
in the layout's own timing, with ideal clocks and before repair. (3) ended
in SIGNOFF OPEN, with release 1.3's bench's ``test=overflow`` run open at
888 ps, and (4) in SIGNOFF FAIL on the same open items under the release
bars. (5) ran release 2.0's patched bench (grade_1125/tb.patch) on its RTL
in the simulator, not a layout. (6) ended in SIGNOFF FAIL on its crossings
check, and overlapped a rebuild of its layout, so its other figures are
not used. (7) is the layout's own timing after global placement, with
ideal clocks and before repair. (8) is release 4.0's base with no power
measure, SIGNOFF FAIL on its power goal (59.171 mW) and the missing
record. (9) ended in SIGNOFF FAIL on its power goal (56.089 mW) and its
RTL check, which read the unpacked accumulators as a memory. The runs
from ``power windows`` on take power over the span in which every lane
is busy; (10) ended in SIGNOFF FAIL on its power goal alone (58.315 mW),
and (11), with that goal in signoff/pending, in SIGNOFF OPEN.

====================  ==============  =========  =======  =========  ===========  =====  ==========  ==========================
Run                   Stage reached   WNS        TNS      Hold WNS   GR overflow  DRC    Area um2    Record
====================  ==============  =========  =======  =========  ===========  =====  ==========  ==========================
layout first pass     GDS             +17.9      0        +4.7       0            0      7,511       layout_first_pass.rst
power grid sized      GDS             +21.0      0        +7.0       0            0      7,451       power_grid_and_channel.rst
synthesis lanes       synthesis       -57 est.   n/a      n/a        n/a          n/a    6,667       synthesis_lanes.rst
placement, 4 lanes    detailed place  +16.6      0        -6.4       n/a          n/a    7,686       synthesis_lanes.rst
placement, SLVT       detailed place  +24.2      0        -6.3       n/a          n/a    7,543       synthesis_lanes.rst
equivalence check     global place    n/a        n/a      n/a        n/a          n/a    n/a         equivalence_check.rst
layout at a7abbb1     GDS             +23.4      0        +7.2       0            0      8,072       layout_head_netlist.rst
layout checks, M7     GDS             +16.5      0        +4.6       0            0      8,128       layout_signoff_checks.rst
scan shift 4a290e4    GDS             n/a        n/a      n/a        0            0      7,963       scan_shift.rst
reset known 4a290e4   GDS             n/a        n/a      n/a        0            0      7,963       reset_known.rst
targets 4a290e4       GDS             n/a        n/a      n/a        0            0      7,963       layout_targets.rst
own checks 72d05d2    GDS             n/a        n/a      n/a        0            0      8,061       reset_known.rst
port buffers          GDS             +18.3      0        +4.8       0            0      8,157       layout_signoff_checks.rst
sign-off 945b961      sign-off        +25.2      0        +8.4       0            0      7,957       signoff_first.rst
outline 238 x 119     sign-off part   +16.3      0        +8.1       0            0      8,060       outline_freeze.rst
SRAM clock leaves     sign-off part   +16.3      0        +8.1       0            0      8,060       clock_sink_slew.rst
step memory grid      sign-off part   +16.3      0        +8.1       0            0      8,060       supply_drop_macros.rst
sign-off 0ef6744      sign-off        +16.3      0        +8.1       0            0      7,957       signoff_pass.rst
clean make signoff    sign-off        +16.3      0        +8.1       0            0      7,957       make_signoff_clean.rst
sign-off 8868b00      sign-off        +16.3      0        +8.1       0            0      7,957       signoff_pass.rst
hand-off views        views           +8.8       0        +5.3       0            0      7,957       handoff_views.rst
238 x 119 rebuilt     GDS             +9.1       0        +8.3       0            0      8,060       outline_52.rst
outline 235.6 um      GDS             +16.9      0        +6.8       0            0      8,063       outline_52.rst
sign-off 71c0a0e      sign-off        +23.1      0        +7.2       0            0      7,961       outline_52.rst
routed hold, repair   GDS             +16.9      0        +16.2      0            0      n/a         outline_52.rst
routed hold, buffer   GDS             +16.9      0        +12.8      0            0      8,063       outline_52.rst
sign-off e8e886a      sign-off        +23.1      0        +13.1      0            0      7,961       outline_52.rst
status, step reads    bench           n/a        n/a      n/a        n/a          n/a    n/a         bench_status_and_step_reads.rst
drop at 1.25x         drop            n/a        n/a      n/a        n/a          n/a    n/a         drop_125.rst
chip-level session    views           n/a        n/a      n/a        n/a          n/a    n/a         chip_session.rst
views e8e886a         views           +16.7      0        +12.8      0            0      7,961       handoff_views_52.rst
step read count       own check       n/a        n/a      n/a        n/a          n/a    n/a         step_reads.rst
ring handshake proof  proof           n/a        n/a      n/a        n/a          n/a    n/a         ring_handshake_proof.rst
release 25d8d94       sign-off        +23.1      0        +13.1      0            0      7,961       release_1_0.rst
clean make signoff    sign-off        +23.1      0        +13.1      0            0      7,961       release_1_0.rst
DRC, 16 draws         drc             n/a        n/a      n/a        n/a          0      n/a         drc_windows.rst
1.1 change, first     sign-off part   +23.1      0        +13.1      0            0      7,982       fullscale_eco.rst
1.1 change, names     sign-off part   +23.1      0        +11.3      0            0      7,982       fullscale_eco.rst
1.1 views, chip       views           n/a        n/a      n/a        n/a          n/a    n/a         fullscale_eco.rst
1.1 DRC, 4 draws      drc             n/a        n/a      n/a        n/a          0      n/a         fullscale_eco.rst
sign-off 8c91242      sign-off        +23.1      0        +11.3      0            0      7,982       fullscale_eco.rst
release 2f73d20       sign-off        +23.1      0        +11.3      0            0      7,982       fullscale_eco.rst
clean make signoff    sign-off        +23.1      0        +11.3      0            0      7,982       fullscale_eco.rst
1.2 spare stage       GDS             +16.9      0        +11.6      0            0      8,051       spares_eco.rst
sign-off d8f16df      sign-off        +23.1      0        +11.3      0            0      8,051       spares_eco.rst
1.2 DRC, 9 draws      drc             n/a        n/a      n/a        n/a          0      n/a         spares_eco.rst
release 04b984d       sign-off        +23.1      0        +11.3      0            0      8,051       spares_eco.rst
clean make signoff    sign-off        +23.1      0        +11.3      0            0      8,051       spares_eco.rst
clean make signoff    sign-off        +23.1      0        +11.3      0            0      8,051       spares_eco.rst
1.3 metal stage       GDS             +43.0 (1)  0        +19.4 (1)  n/a          0      8,051       overflow_eco.rst
1.3 partial sign-off  sign-off part   +23.1      0        +11.3      0            0      8,051       overflow_eco.rst
sign-off 332bbe6      sign-off        +23.1      0        +11.3      0            0      8,051       overflow_eco.rst
1.3 DRC, 3 draws      drc             n/a        n/a      n/a        n/a          0      n/a         overflow_eco.rst
release 3677743       sign-off        +23.1      0        +11.3      0            0      8,051       overflow_eco.rst
clean make signoff    sign-off        +23.1      0        +11.3      0            0      8,051       overflow_eco.rst
2.0 first placement   global place    -26.1 (2)  n/a      -6.5 (2)   n/a          n/a    n/a         release_2_0.rst
2.0 first run         GDS             +17.7      0        +10.6      0            0      8,165       release_2_0.rst
2.0 timing sign-off   sign-off part   +26.0      0        +11.0      0            0      8,165       release_2_0.rst
sign-off 9b24fb7      sign-off (3)    +26.0      0        +11.0      0            0      8,165       release_2_0.rst
2.0 DRC, 16 draws     drc             n/a        n/a      n/a        n/a          0      n/a         release_2_0.rst
release 977db7e       sign-off (4)    +26.0      0        +11.0      0            0      8,165       release_2_0.rst
clean make signoff    sign-off (3)    +26.0      0        +11.0      0            0      8,165       release_2_0.rst
2.0 bench sweep       bench (5)       n/a        n/a      n/a        n/a          n/a    n/a         release_2_0.rst
sign-off b2886ea      sign-off        +26.0      0        +11.0      0            0      8,165       release_2_0.rst
release 445ccca       sign-off        +26.0      0        +11.0      0            0      8,165       release_2_0.rst
clean make signoff    sign-off        +26.0      0        +11.0      0            0      8,165       release_2_0.rst
3.0 bench a4cc572     bench           n/a        n/a      n/a        n/a          n/a    n/a         release_3_0.rst
3.0 pass 222 x 111    GDS             +14.2      0        +11.2      0            0      6,721       release_3_0.rst
sign-off 1f9c359      sign-off (6)    n/a        n/a      n/a        0            0      n/a         release_3_0.rst
sign-off dc37b69      sign-off        +28.2      0        +10.4      0            0      6,587       release_3_0.rst
3.0 place a7443ca     global place    +17.0 (7)  n/a      -6.3 (7)   n/a          n/a    n/a         release_3_0.rst
3.0 pass a7443ca      GDS             +21.9      0        +12.7      0            0      6,744       release_3_0.rst
sign-off a8d456d      sign-off        +30.6      0        +12.4      0            0      6,657       release_3_0.rst
3.0 own checks        own check       n/a        n/a      n/a        0            0      6,744       release_3_0.rst
3.0 CI rehearsal      CI              n/a        n/a      n/a        n/a          n/a    n/a         release_3_0.rst
clean make signoff    sign-off        +30.6      0        +12.4      0            0      6,657       release_3_0.rst
sign-off 04c09e1      sign-off        +30.6      0        +12.4      0            0      6,657       release_3_0.rst
3.0 DRC, 17 draws     drc             n/a        n/a      n/a        n/a          0      n/a         release_3_0.rst
release 00984db       sign-off        +30.6      0        +12.4      0            0      6,657       release_3_0.rst
3.0 mutant proofs     proof           n/a        n/a      n/a        n/a          n/a    n/a         release_3_0.rst
make signoff 00984db  sign-off        +30.6      0        +12.4      0            0      6,657       release_3_0.rst
3.0 CI rehearsal      CI              n/a        n/a      n/a        n/a          n/a    n/a         release_3_0.rst
4.0 base a6fcba0      sign-off (8)    +26.8      0        +13.4      0            0      8,052       release_4_0.rst
4.0 trials            power report    n/a        n/a      n/a        0            n/a    n/a         release_4_0.rst
sign-off 5e46832      sign-off (9)    +20.0      0        +12.8      0            0      7,659       release_4_0.rst
4.0 unit proofs       proof           n/a        n/a      n/a        n/a          n/a    n/a         release_4_0.rst
sign-off 139eaad      sign-off        +22.3      0        +12.8      0            0      7,626       release_4_0.rst
4.0 own checks        own check       n/a        n/a      n/a        0            0      7,626       release_4_0.rst
release b146b41       sign-off        +22.3      0        +12.8      0            0      7,626       release_4_0.rst
4.0 CI rehearsal      CI              n/a        n/a      n/a        n/a          n/a    n/a         release_4_0.rst
4.0 DRC, 15 draws     drc             n/a        n/a      n/a        n/a          0      n/a         release_4_0.rst
make signoff b146b41  sign-off        +22.3      0        +12.8      0            0      7,626       release_4_0.rst
power windows         own check       n/a        n/a      n/a        n/a          n/a    n/a         power_window.rst
sign-off 448f253 4.0  sign-off (10)   +22.3      0        +12.8      0            0      7,626       power_window.rst
sign-off 448f253 1.0  sign-off        +23.1      0        +13.1      0            0      7,961       power_window.rst
4.0 busy-span trials  power report    n/a        n/a      n/a        0            n/a    n/a         power_window.rst
sign-off 3e09f20 1.1  sign-off        +23.1      0        +11.3      0            0      7,982       power_window.rst
sign-off b67502d 1.2  sign-off        +23.1      0        +11.3      0            0      8,051       power_window.rst
sign-off b67502d 1.3  sign-off        +23.1      0        +11.3      0            0      8,051       power_window.rst
sign-off b67502d 2.0  sign-off        +26.0      0        +11.0      0            0      8,165       power_window.rst
sign-off b67502d 3.0  sign-off        +30.6      0        +12.4      0            0      6,657       power_window.rst
drop, busy span       drop            n/a        n/a      n/a        n/a          n/a    n/a         power_window.rst
CI rehearsal c8bd3ee  CI              n/a        n/a      n/a        n/a          n/a    n/a         power_window.rst
sign-off c8bd3ee 4.0  sign-off (11)   +22.3      0        +12.8      0            0      7,626       power_window.rst
CI rehearsal 284b9bb  CI              n/a        n/a      n/a        n/a          n/a    n/a         power_window.rst
CI rehearsal 68d16ed  CI              n/a        n/a      n/a        n/a          n/a    n/a         power_window.rst
====================  ==============  =========  =======  =========  ===========  =====  ==========  ==========================


2 RTL freeze
============

The RTL is frozen at commit 47e1e9e, the last change to rtl/, which formed
the reset synchronizers' test bypass from one kit cell after the first
sign-off's crossing check. Later RTL changes need a reason from a report, a
review or a failing test. The outline is frozen with it at the 2:1 die that
52% utilization gives, as measured in the sign-off run at e8e886a
(outline_52.rst). The first outline, 238 x 119 um, rested on a wrong bound
for the bump pads (outline_freeze.rst).

==================  ====================
Figure              Value
==================  ====================
Die                 235.6 x 117.8 um
Die area            27,754 um2
Core                233.39 x 115.56 um
Core area           26,970 um2
Utilization         52.0%
==================  ====================

3 Targets outside CI
====================

The targets below are not run by CI. Each needs the builds that ``make
signoff`` makes, or the parts of them named.

=========================================================  ================================================================  =====
Target                                                     What it does                                                      Time
=========================================================  ================================================================  =====
``make proof``                                             ring handshake proofs, without a depth bound (``make              7 min
                                                           test-proof`` runs six broken copies)
``make drop-125``                                          drop of both rails at 1.25 times the workload power, maps and     1 min
                                                           bump currents, after ``make signoff``
``make chip-session``                                      the views read into a chip-level timing session at each corner,   1 min
                                                           and the abstract placed in a chip floorplan
``make picture``                                           the placed picture of release 1.0                                 1 min
``make g2-picture``                                        the README's layout picture, release 2.0's cells by               1 min
                                                           threshold flavour
``make g2-classes-STAGE``                                  the worst path of each path class of release 2.0 on a stage       1 min
``make fullscale-picture``                                 the picture of the cells added by release 1.1                     1 min
``make fullscale-chip``                                    the chip-level session on the release 1.1 views                   1 min
``make spares-picture``                                    the picture of the release 1.2 spare groups                       1 min
``make spares-chip``                                       the chip-level session on the release 1.2 views                   1 min
``make spares-timing``                                     the layout's own timing reports of release 1.2 before and after   2 min
                                                           its hold stage
``make test-fullscale-patch``                              the change stage must stop on a patch list without the read data  1 min
                                                           change
``make overflow-picture``                                  the picture of the release 1.3 spares and wires                   1 min
``make overflow-chip``                                     the chip-level session on the release 1.3 views                   1 min
``make overflow-paths``                                    the layout's own timing of the changed and sample input paths,    2 min
                                                           releases 1.2 and 1.3
``make overflow-bench-sim``, ``make overflow-step-reads``  release 1.3's bench runs and step read count in the simulator     3 min
``make p3-layout-picture``                                 the picture of release 3.0's final layout, its cells by           1 min
                                                           threshold flavour
``make p3-channel``                                        release 3.0's channel track use at four cuts, from the route      1 min
                                                           guides and the filled layout (``make test-p3-channel`` runs its
                                                           bad inputs)
``make p3-congestion-map``                                 release 3.0's global route demand map, runs/congestion_3lane.png  1 min
``make p3-classes-STAGE``                                  the worst path of each path class of release 3.0 on a stage       1 min
``make p3-drc-draws``, ``p3-drc-windows``                  release 3.0's 17 seeded DRC draws, four cores each, and the       80 min
                                                           windows with cells that they and the sign-off's draw check
``make p3-proof-mutants``                                  proofs that release 3.0's mutants 1, 2 and 29 change no output    15 min
                                                           (``make test-p3-proof-mutants`` runs four bad cases, 12 min)
``make g2-proof-write_index``                              the same proof for release 2.0's mutant 0                         1 min
``make lp-power-STAGE``                                    release 4.0's power on the workload's busy span at a stage, by    1 min
                                                           class, from the router's report
                                                           (flow/chives_dbf/report_power.tcl)
``make lp-trial-busy``, ``lp-trial-clusters``              release 4.0's trials to 5_2_cts on the busy span's traffic, and   5 min
                                                           with larger tree clusters, with the stage power report each
``make power-windows``                                     every configuration's power window against the span measured on   10 min
                                                           its bench (CI checks releases 1.0's and 4.0's; make signoff
                                                           each after its run)
``make lp-picture``                                        the picture of release 4.0's final layout, its cells by           1 min
                                                           threshold flavour
``make lp-classes-STAGE``                                  the worst path of each path class of release 4.0 on a stage       1 min
``make lp-drc-draws``, ``lp-drc-windows``                  release 4.0's 15 seeded DRC draws, four cores each, and the       60 min
                                                           windows with cells that they and the sign-off's draw check
``make lp-proof-write_index``,                             proofs that release 4.0's mutants 0 and 30 change no output       1 min
``lp-proof-bank_enable``                                   (``make test-lp-proof-bank_enable`` runs its bad case)
``make test-g2-bench-align``                               release 2.0's bench correction: both set-against-clear tests at   1 min
                                                           20 periods from 0.85 to 1.0 ns with a probe of the crossing, and
                                                           its bad cases (eight cores)
=========================================================  ================================================================  =====
