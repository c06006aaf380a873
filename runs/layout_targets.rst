==============================================
Targets read from the routed layout, 4a290e4
==============================================

The targets that the sign-off command does not measure were read from the
filled database ``7_1_fill.odb`` of the scratch layout of commit 4a290e4
(scan_shift.rst), from signoff/chives_dbf.bumps.toml and from the SDC files
in constraints/, with ``make check-targets``. The check passes. The
utilization figure is reported, and its limit is applied once the outline is
set from it at RTL freeze.

1 Counting rules
================

A standard cell is any instance that is not a macro and whose master is not
a filler or decap cell, so the tap cells count. An SLVT cell is one whose
master name ends in ``_SL``. Utilization is the area of the standard cells
and the macros over the core area. The 2:1 outline holds when the die width
differs from twice its height by at most one manufacturing grid step. Every
lattice point (25 + 50i, 25 + 50j) um from the die corner whose 20 um pad
lies wholly inside the die must carry a bump, VDD where i + j is even, and
every feed point of the bump file must lie under a pad of its own net and on
an M9 strap of that net in the database.

2 Results
=========

The figures are below.

==================  ===================================  ===========  ======
Target              Figure                               Limit        Result
==================  ===================================  ===========  ======
Outline             242.000 x 121.000 um, 29,282 um2     2:1          pass
SLVT share          6,180 of 53,944 cells, 11.5%         35% at most  pass
Utilization         48.9%                                52% at       report
                                                         freeze
Bumps               10 of 10 lattice points, checkered   B5           pass
Feed points         90, 9 under each bump                on own pad   pass
Clock-path slew     no limit in the SDC                  none set     not run
==================  ===================================  ===========  ======

The utilization counts 7,963 um2 of standard cells with taps and 5,969 um2
of 12 macros over a core of 28,490 um2. The check prints:

::

  pass outline 242.000 x 121.000 um, 2:1 within the 0.001 um grid, die area 29282.0 um2
  pass SLVT 6180 of 53944 standard cells, 11.5%, limit 35.0%
  info utilization 48.9% (cells with taps 7963 um2, 12 macros 5969 um2, core 28490 um2), no band set
  pass 10 bumps at (25.0 + 50.0i, 25.0 + 50.0j) um, pads inside the die, VDD where i + j is even
  pass 90 feed points, each on a M9 strap of its own net under its own pad, every bump fed
  info no set_max_transition -clock_path in 5 SDC files, clock-pin slew not measured
  check_targets: PASS

The SLVT share was 6.4% on a layout of the earlier LVT and RVT netlist,
and is 11.5% now that synthesis maps to SLVT cells as well. A second scratch
layout, of commit 72d05d2 with its hold repair margin of 15 ps, gave the
figures below, and the check passed again.

=======  =====================  ===========  ===============
Commit   SLVT                   Utilization  Cells with taps
=======  =====================  ===========  ===============
4a290e4  6,180 of 53,944 11.5%  48.9%        7,963 um2
72d05d2  5,646 of 55,452 10.2%  49.2%        8,061 um2
=======  =====================  ===========  ===============

3 Bad inputs
============

Each bad input below made the check fail with its own message
(``make test-check-targets``).

================  ===================================================  ==========================================
Case              Input                                                Message
================  ===================================================  ==========================================
outline_grid      die made 10 nm taller in a database copy             outline ... over the 0.001 um grid
slvt_swap         every cell swapped to its SLVT twin                  SLVT ... 100.0%, over 35.0%
bump_net          first bump row of the bump file given the other net  the checkerboard puts VDD there
feed_off_pad      first feed point moved half a bump pitch east        lies under no pad
unparsed          a line ``sources.VDDA = [`` added                    unparsed line
other_die         bump file stating a die of 228 x 114 um              was made for a die of 228.0 x 114.0 um
clock_slew        an SDC copy with ``set_max_transition -clock_path``  limits the clock-path slew
missing_database  a database path that does not exist                  is missing
================  ===================================================  ==========================================

4 Not checked
=============

The clock-pin slew is not measured, because no SDC of the block sets a
clock-path transition limit. Should one be added, this check fails until the
measurement at every corner and mode is written. The utilization limit is
not applied yet. The floorplan check of the placed design (make
check-floorplan) holds its own looser outline test and a utilization band
for the flow, and is not repeated here.
