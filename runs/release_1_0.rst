===========
Release 1.0
===========

Release 1.0 of the block is commit 25d8d94. Its layout is the one that the
flow of e8e886a builds (235.6 x 117.8 um, 52.0% utilization, routed hold
stage), since no file that the layout stages read changed after e8e886a.
The later commits of the release added the step read count, the ring
handshake proof, the chip-level session, the drop at 1.25 times and
documents.

1 Release run
=============

``signoff run signoff/chives_dbf.toml --release -j 10`` on the layout in
the working build gave SIGNOFF PASS with 29 checks passed, the record check
among them (every main figure within 2% of runs/signoff.csv, recorded at
e8e886a). signoff/pending was empty and tb/ has no pending list, so the
release bars had nothing open to refuse. The verdict lines are in
``excerpts/release_25d8d94.txt``.

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chives_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Clean checkout
================

A fresh clone of 25d8d94, with its own empty build folder, ran
``make signoff``, then ``make views`` and ``make drop-125``. The lines are
in ``excerpts/make_signoff_25d8d94.txt``. The results are below.

================================  ===========================================
Step                              Result
================================  ===========================================
Synthesis to GDS                  rebuilt from the RTL, 42,562 cells from
                                  synthesis
Sign-off                          SIGNOFF PASS, 29 checks with record, the
                                  same 17 figures as runs/signoff.csv
Own checks                        scan shift of 9 chains, reset check of RTL
                                  and netlist, step read count, targets
                                  (outline, 52.0%, SLVT, bumps): pass
Bad inputs of the own checks      every case fails as it must
Views and their check             check_views PASS, 12 bad copies fail
Drop at 1.25 times                drop-125 PASS, doc/power_grid.rst and both
                                  maps unchanged from the committed files
================================  ===========================================

The LEF, both netlists, the three Liberty models, the SPEF files and the
SDC files of the clean build are byte for byte those of the working build.
The GDS files differ only in their time stamps, which the merge writes.

3 Not run
=========

The release run and the clean run each ran the DRC deck on one draw of 58
of the 288 windows, the default one. The coverage of further draws is in
``drc_windows.rst``. The proofs (``make proof``) and the chip-level session
ran on the same files before the release commit and were not repeated in
the clean checkout.
