=====================================
make signoff from a clean checkout
=====================================

A fresh clone of commit be1d6d6 was built by ``bash .ci/run`` (synthesis and
the flow through global placement) and then by ``make signoff``, which ran
the remaining layout stages to the GDS, the whole sign-off and the own
checks. The command exited 0. Its verdict lines are in
runs/excerpts/make_signoff_be1d6d6.txt.

The sign-off ended SIGNOFF PASS with 29 checks passed, the record check
among them: all 19 recorded figures lie within 2% of runs/signoff.csv. The
figures equal those of the run at 0ef6744 (signoff_pass.rst) to the last
digit, so the layout rebuilds exactly from the committed files.

==========================  ==========  ==========
Figure                      0ef6744     be1d6d6
==========================  ==========  ==========
Setup slack, SS             +16.3 ps    +16.3 ps
Hold slack, FF              +8.1 ps     +8.1 ps
Clock-pin slew, TT          34.1 ps     34.1 ps
Static drop, VDD            0.99%       0.99%
Power                       58.55 mW    58.55 mW
Placed cells, no taps       51,384      51,384
==========================  ==========  ==========

The own checks passed (scan shift through 9 chains, the reset check on the
RTL and the netlist, the layout targets), and each of their bad inputs
failed as it must. The run left out the same items as the run at 0ef6744.
