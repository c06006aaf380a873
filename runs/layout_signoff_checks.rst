=======================================
Sign-off layout checks and hold margin
=======================================

The sign-off command's layout checks were run on the routed design of
layout_head_netlist.rst (netlist of commit a7abbb1, LANES = 4) through a
scratch configuration that points ``[files]`` at that build. Only
placement, grid, macros, antenna, routing, drc and lvs were asked for.

1 Supply straps on M7
=====================

The first run failed drc on one rule that stock blocks do not break.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 490 s
           fail rule/M7.W.2: 75 of 'Max. horizontal width of M7 : 640nm' at (30.49, 60.30) ...
   PASS  routing      6 of 6 items passed, 501 s
   PASS  lvs          7 of 7 items passed, 148 s

The M7 straps of the strengthened grid were 1.088 um wide. They are now
0.544 um wide at half the pitch (2.7 um), which keeps the same metal and the
same share of M7 tracks. With that grid the flow's drop estimate on the
routed design was 2.04% on VDD and 1.65% on VSS (141 mW, same method as
power_grid_and_channel.rst), and the second run passed.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  macros       11 of 11 items passed, 68 s
   PASS  drc          3 of 3 items passed, 322 s
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 361 s
   figures: die_area_um2=29282 core_area_um2=28490 cell_area_um2=8292.4 wire_length_um=4.2382e+05

Antenna was not applicable (the kit has no antenna rules). LVS was run on
the first grid only, where it passed.

2 Hold margin
=============

With the new M7 straps the routed hold slack fell to +0.3 ps at a repair
margin of 10 ps. Two other margins were tried on the same netlist.

===========  ============  =============  ===========  ===========
Margin       Hold buffers  Routed cells   Setup WNS    Hold WNS
===========  ============  =============  ===========  ===========
10 ps        about 2,300   54,986         +17.8 ps     +0.3 ps
15 ps        4,178         55,400         +16.5 ps     +4.6 ps
25 ps        7,870         59,100         +19.4 ps     +17.0 ps
===========  ============  =============  ===========  ===========

At 25 ps nearly two thirds of the hold buffers went to scan inputs (4,825 SI
pins and 2,163 buffers in series), so the margin costs area far beyond the
functional paths. The flow now repairs hold to 15 ps. Cell counts include
the 3,586 taps.

3 Sign-off timing
=================

The same layout at a hold margin of 15 ps was then run through sign-off's
slack, electrical, clocks, corners and parasitics checks. Slack, clocks,
corners and parasitics passed, with a setup slack of +23.8 ps and a hold
slack of +6.3 ps over all modes and corners. Electrical failed on ports
that meet logic directly.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 204 s
           fail port_buffers: 15 ports meet logic with no buffer or pad between: bm_ready, bm_valid, ld_valid, ring_in_data[0], ring_in_data[2] and 10 more
   PASS  slack        72 of 72 items passed, 205 s
   PASS  clocks       33 of 33 items passed, 786 s
   figures: period_ns=0.941 setup_slack_ns=0.023822 hold_slack_ns=0.006324

The placement stage now puts a buffer on every port before repair. The
layout from that flow (commit 945b961) routed without a violation, with
+10.5 ps of setup and +6.0 ps of hold in the flow's own timing, and passed
the floorplan check on the filled database. Sign-off then gave the lines
below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 178 s
   PASS  slack        72 of 72 items passed, 179 s
   figures: period_ns=0.941 setup_slack_ns=0.018316 hold_slack_ns=0.004768

4 Not checked
=============

LVS was not run again on the final grid. DRC covered a fifth of the die's
windows. Clocks, corners and parasitics were not run again after the port
buffers. Power and drop were not judged by sign-off in these runs.
