=====================================
First full sign-off, layout of 945b961
=====================================

The sign-off command ran every check on the layout that ``make gds`` built in
build/chives_dbf at commit 945b961 (die 242 x 121 um, LANES = 4). It ended
SIGNOFF FAIL with 24 checks passed, 5 failed and 5 not applicable. The
verdict lines are kept in runs/excerpts/signoff_945b961.txt.

1 Results
=========

The main figures of the run are below.

==========================  ===============================  ==========
Figure                      Value                            Limit
==========================  ===============================  ==========
Setup slack, all modes      +25.2 ps (func and mbist, SS)    >= 0
Hold slack, all modes       +8.4 ps (FF)                     >= 0
Subcarrier rate             132.8 M/s                        >= 92
Latency over interval       9 cycles                         <= 10
Power, workload             94.55 mW (64.0 mW of macros)     none
Static drop, VDD            2.60%                            <= 2.4%
Clock-pin slew, TT          88.4 ps                          <= 60 ps
Crossings                   371 unlisted                     0
Coverage, lines / branches  99.5% / 95.6%                    90% / 90%
Mutants, all / control      100% / 90%                       85% / 70%
==========================  ===============================  ==========

Slack, electrical, gatesim, equiv, rtl, drc (65 of 325 windows), lvs,
routing, power and the rest passed.

2 Diagnosis and fixes
=====================

**Crossings.** Synthesis had folded the raw ``core_rst_n`` into the
synchronous reset logic of 333 flops through the reset synchronizer's test
bypass, for example an OA222 cell that takes the inverted pin together with
``test_mode``. The function is right, but with ``test_mode`` held at 0 the
check cannot see the pin blocked. The bypass is now one AO21 cell,
``(test_mode & rst_n) | held``, kept whole in synthesis (47e1e9e), and every
crossing has an entry in signoff/chives_dbf.toml.

**IR drop.** The power check charged 64.0 mW to the 12 macros: the kit's
SRAM Liberty adds 1.345 pJ per clock edge and leakage on top of the
specification's 3 mW and 1 mW. Sign-off now reads copies of the SRAM Liberty
with the power set to zero (2a1f97a, ``make sram-libs``).

**Clock-pin slew.** 142 of 9,389 clock pins are over 60 ps at TT, the worst
88.4 ps at ``u_core_rst_sync.meta``. This is a clock-tree fix and was not yet
made at the time of this record.

**Bench.** The pending row of the ``sets`` run had nothing left to cover,
since the bench had been changed to follow the specification's step-word
rule. The row was removed.

3 Check after the fixes
=======================

A partial run (``--only crossings,structure,power,ir``) on the layout of
2a1f97a gave the figures below. Its lines are in
runs/excerpts/signoff_2a1f97a_partial.txt. Crossings passed after the status
handshake's entry lost a name that synthesis leaves without a receiver.

===================  ==========  ==========
Figure               945b961     2a1f97a
===================  ==========  ==========
Power                94.55 mW    58.68 mW
Macro power          64.0 mW     28.1 mW
Static drop, VDD     2.60%       1.10%
Unlisted crossings   371         0
===================  ==========  ==========

In that run the power check's instance table (power/instances.tsv) lists
every macro with zero internal and leakage power. The 3 mW of each 256x64
bank and the 1 mW of each 64x28 memory come from the specification's
figures, and the remaining 0.13 mW of the 28.13 mW is the switching power of
the nets that the macros drive, which the table charges to them (26 to
38 uW for a step memory, under 0.3 uW for a bank).

Clock slew, the outline at 52% utilization and the record of the figures in
runs/signoff.csv were still open after these runs.
