===========================================
Equivalence of the RTL and the flow netlist
===========================================

``make equivalence`` proves the last netlist of the quick flow (global placement
with stitched scan chains) equal to the RTL. The job holds ``scan_en`` at 0,
removes the scan outputs from both designs, lists all three clocks and does
not look for glitches on clocks and resets, since the block has several
clocks. The job and its settings are described in ``tools/README.rst``.

1 Results
=========

The placed netlist was checked at commit 29414c0. The synthesis netlist and
its altered copy were checked on a snapshot of the RTL taken shortly before
that commit.

=====================================  ==========  ========  =======================
Netlist                                Result      Time      Exit code
=====================================  ==========  ========  =======================
Synthesis netlist                      equivalent  41 s      0
Global placement, 9,315 scan flops     equivalent  14 s      0
Synthesis netlist, one XOR2 as XNOR2   no answer   10.7 min  2 (make fails)
=====================================  ==========  ========  =======================

The placed netlist holds 3,586 tap cells without signal pins, which the
checker leaves out by itself. Its pass rests on a certificate that was checked
with every register free, ``scan_en`` held at 0 and twelve macros compared at
their pins. The altered netlist ended without a verdict, and the checker
named the altered gate among its suspects. Only exit code 0 passes, so the
make target failed. The checker's verdict lines are kept in
``tools/excerpts/equivalence_check.txt``.

2 Not checked
=============

Scan shift and capture are not compared, since ``scan_en`` is held at 0.
Glitches and clock-domain crossings are not judged by this check. A failing
netlist can end with exit code 1 or 2, and a run that fails this way can take
many times as long as a pass.
