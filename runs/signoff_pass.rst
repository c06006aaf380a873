=============================================
Full sign-off at 0ef6744, frozen 238 x 119 um
=============================================

The sign-off command ran every check on the layout that ``make gds`` built in
build/chives_dbf from the RTL of 47e1e9e and the flow of e5cd48d (commit
0ef6744 changed the specification's text only). It ended SIGNOFF PASS, with 28
checks passed and frozen, antenna, rebuilt, levels and faults not
applicable. The run was made with ``--record`` and wrote runs/signoff.csv.
Its verdict and note lines are in runs/excerpts/signoff_0ef6744.txt. The own
checks (``make own-checks check-layout``) passed on the same layout.

1 Results
=========

The main figures are below, with those of the first sign-off
(signoff_first.rst) for comparison.

==========================  ====================  ====================
Figure                      945b961, 242 x 121    0ef6744, 238 x 119
==========================  ====================  ====================
Setup slack, SS             +25.2 ps              +16.3 ps
Hold slack, FF              +8.4 ps               +8.1 ps
Clock-pin slew, TT          88.4 ps               34.1 ps
Port-register skew          31.6 ps               10.6 ps
Static drop, VDD / VSS      2.60% / 1.59%         0.99% / 0.79%
Power, workload             94.55 mW              58.55 mW
Utilization                 49.2%                 51.0%
Placed cells, no taps       51,844                51,384
Unlisted crossings          371                   0
DRC markers judged          0                     0
==========================  ====================  ====================

2 Not checked or estimated
==========================

The notes of the run say what it left out. The DRC deck ran on 58 of the
die's 288 windows of 10 um. Two further draws on the same layout
(``--only drc --seed 2`` and ``--seed 3``, 58 windows each) passed too, with
no marker outside the rules that stock blocks break. The draws may overlap,
so together they cover at most 174 of the 288 windows. ASAP7 has no LVS deck, so the metal and vias of
the GDS were traced to the cells' pins and no device was extracted. The SRAMs
are black boxes taken from their LEF pins, their timing views are typical
only, and their power is the specification's fixed figure, so SRAM timing,
power and drop are estimates. The rtl check proved 27,853 of 29,315 compare
points, and 1,462 points in the MAC accumulators rest on 20,000 random
cycles. Equivalence holds scan_en at 0, and scan shift is covered by the own
scan check only. Two mutants survived of 50 drawn: 92 (the ring status
capture stuck at 1, which changes no port while the held data is stable) and
98 (a term of the rotation's step read that only the RTL's assertion uses).

Utilization is 51.0% against the 52% that the outline was to be sized from,
because the bump pads set the die (outline_freeze.rst). It is listed in
signoff/pending.


3 Repeat after the bench change
===============================

The bench's ``sets`` run gained a case of a sample beat and the last load
word offered together into idle lanes (8868b00), and the interface text of
that case was corrected to the order that the run found. The whole sign-off
was then run again with ``--record`` on the same layout. It ended SIGNOFF
PASS with 28 checks passed, and every recorded figure, coverage and the
mutant draw were the same as at 0ef6744. Its lines are in
runs/excerpts/signoff_8868b00.txt.
