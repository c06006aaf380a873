=================================================
Chip-level session on the 235.6 x 117.8 um layout
=================================================

The hand-off views of the layout built at 71c0a0e, on the die of 235.6 x
117.8 um, were read into the router's timer as the chip would read them.
``make views test-views`` first rewrote the views from that layout, and
``make chip-session`` (scripts of 5fe68c6) then ran seven sessions of four
threads on cores 11 to 14, one for the chip netlist at each corner, one for
the flat layout at each corner and one for the floorplan. The whole target
took 15 s. Its output folder was set outside the build tree (``CHIP_DIR``).
No layout stage was rerun, and every stage stamp was found equal to the
current sources before each run.

1 Views
=======

The view test read the die size from a fixed ``SIZE 238 BY 119`` line and
failed on the new die. tests/cases/check_views/run.sh now takes the size
from the LEF's own SIZE line and makes the bad copy one micron taller. The
view check passed on the new views, and each of the eleven bad copies failed
it for its own cause, the size copy with

.. code-block:: text

   FAIL LEF size 235.6 x 118.8 um, DEF die 235.6 x 117.8 um

2 Sessions
==========

The chip netlist (flow/chip/chip_top.v) holds the slice as ``u_slice`` and 26
``DFFHQNx1_ASAP7_75t_R`` registers on the core clock. They sit on every
control bit of the four streams and on the lowest, a middle and the highest
bit of each data bus. The other 849 data bits are left open, and
``test_mode`` and ``scan_en`` are tied low. Each chip session reads the
kit's LEF and RVT cells, the slice's LEF and the model of one corner, and
fails if a second model or one of another corner is loaded.

The chip clock is 941 ps with 28 ps setup and 8 ps hold uncertainty and the
block's 5% derates. It is propagated to the slice pin with no delay, and the
chip registers are clocked at the midpoint of the model's shortest and
longest clock tree path at zero slew, as a chip tree balanced to the slice
would clock them.

.. code-block:: text

   slice clock tree path at zero slew: min 194.12 ps, max 232.12 ps, chip registers at 213.1 ps

Each flat session reads the final database with the corner's SPEF and the
functional SDC, with the stream port delays, the driving cell and the load
taken out. Every stream port then gets the arrival or required time that the
chip session found at its slice pin, as an input or output delay on the
ideal clock edge. The other data bits get the worst of their stream. The
ports are timed twice in the same session. In the first pass each input
takes the slew that the chip register gives it and each output has the
register's data pin as its load, with the clock port undriven as in the
chip session. The second pass puts back the block's own
``set_driving_cell BUFx2_ASAP7_75t_R`` on every input, the clock included,
and its 5 fF load on every output.

3 Port slacks
=============

The worst slacks over the ports of each group at SS are below, in ps. The
model column is the chip session, and the two flat columns are the flat
session's passes with the chip's drive and load and with the block's.

=======================  =======  =======  =======  =======  =======  =======
Ports                    Setup    Setup    Setup    Hold     Hold     Hold
                         model    chip     block    model    chip     block
=======================  =======  =======  =======  =======  =======  =======
``smp_*`` in, 5          367.5    367.5    384.5    155.4    155.4    135.3
``smp_ready``            555.7    556.4    525.7    142.5    142.7    165.4
``ld_*`` in, 5           503.8    503.8    517.9    162.1    162.1    144.4
``ld_ready``             581.9    582.5    553.9    153.2    153.5    174.8
``bm_*`` out, 5          520.5    521.3    491.0    75.3     75.7     98.1
``bm_ready``             411.0    410.9    426.6    189.7    189.7    169.6
``dlb_in_*``, 4          587.5    586.9    598.5    207.2    207.4    192.0
``dlb_out_*``, 4         693.1    693.3    660.0    96.0     96.4     120.3
=======================  =======  =======  =======  =======  =======  =======

The same figures at TT are below.

=======================  =======  =======  =======  =======  =======  =======
Ports                    Setup    Setup    Setup    Hold     Hold     Hold
                         model    chip     block    model    chip     block
=======================  =======  =======  =======  =======  =======  =======
``smp_*`` in, 5          542.0    542.0    552.8    99.4     99.4     85.8
``smp_ready``            671.1    671.3    651.1    94.5     94.7     110.2
``ld_*`` in, 5           637.2    637.2    645.9    104.9    104.9    92.5
``ld_ready``             686.5    686.7    667.5    102.2    102.4    117.1
``bm_*`` out, 5          628.2    628.5    608.7    46.5     46.7     61.9
``bm_ready``             565.6    565.6    575.6    120.4    120.4    106.7
``dlb_in_*``, 4          703.5    703.1    708.2    129.4    129.5    118.5
``dlb_out_*``, 4         766.2    766.4    744.9    60.6     60.8     76.7
=======================  =======  =======  =======  =======  =======  =======

The same figures at FF are below.

=======================  =======  =======  =======  =======  =======  =======
Ports                    Setup    Setup    Setup    Hold     Hold     Hold
                         model    chip     block    model    chip     block
=======================  =======  =======  =======  =======  =======  =======
``smp_*`` in, 5          631.2    631.1    637.7    68.6     68.6     59.3
``smp_ready``            735.1    735.5    721.1    63.4     63.5     75.0
``ld_*`` in, 5           705.9    705.8    712.3    72.5     72.5     64.0
``ld_ready``             743.9    744.2    730.3    69.0     69.1     80.2
``bm_*`` out, 5          688.6    689.0    675.1    27.8     27.9     39.1
``bm_ready``             648.4    648.4    655.3    81.5     81.6     72.3
``dlb_in_*``, 4          760.4    759.8    763.2    85.2     85.4     78.4
``dlb_out_*``, 4         809.8    809.9    794.8    36.2     36.3     48.0
=======================  =======  =======  =======  =======  =======  =======

With the chip's drive and load, the model and the flat layout agree within
0.9 ps on every one of the 26 ports at every corner, for setup and for
hold.

4 Differences and causes
========================

The block's own SDC moves the flat slacks away from the model by up to 33
ps at SS, 21 ps at TT and 15 ps at FF. The causes are the following.

- The driving cell is also set on ``core_clk``. It delays the whole clock
  tree, which raises the flat mean clock arrival from 215.3 to 229.8 ps at
  SS (159.8 to 169.3 at TT, 128.7 to 135.6 at FF). Inputs gain that much
  setup slack and lose hold slack, and outputs the reverse.
- The 5 fF load on every output adds 13 to 19 ps at SS to each output's
  clock-to-output delay, against the register's 0.6 fF data pin.
- The driving cell on each data input adds its delay into the pin's load on
  top of an arrival that already holds the chip register's, and gives a
  sharper slew than the register's. The remainder of -3.5 to +2.6 ps of
  setup at SS is this, the loss largest on the bus inputs, whose pins
  present 3.0 to 7.6 fF.

The model is therefore right for the chip that uses it, and the block's
sign-off figures at the ports are those of a clock port driven by
``BUFx2_ASAP7_75t_R``.

Three traps were met on the way, each shown by a first run that did not
agree. The model's delay arcs carry no derate, while its check arcs do, so
the chip must derate the model like its own cells. The first chip run
exempted it, and every output came out about 5% optimistic.
``set_driving_cell`` adds only the load-dependent part of the cell's delay,
so a flat pass with the register as driving cell lost its clock-to-output
delay. The chip's slew is now set with ``set_input_transition`` instead. The
slack at the budget of an output was first taken with the setup time of the
worse edge, which judged the fall edge with the rise edge's setup. The
before and after figures at SS are below.

===========================================  ===========  =========  =========
Case                                         Port         Before     After
===========================================  ===========  =========  =========
Model without derate, setup (flat 528.4)     bm_data[0]   554.9 ps   527.8 ps
Register as driving cell, setup (model 411)  bm_ready     473.7 ps   410.9 ps
Output slack at the budget                   bm_data[63]  126.2 ps   113.2 ps
===========================================  ===========  =========  =========

With an ideal chip clock the timer takes the model's clock tree path off
each arc, the shortest at a capture and the longest at a launch. Every port
check then gains half the tree's spread over the balanced clock: 19.0 ps at
SS, 15.0 ps at TT and 13.0 ps at FF, on all 26 ports. The chip session
reports this in its ``ideal clock`` section, and propagates the clock for
the figures above.

The chip registers were clocked 2.2 ps before the flat mean arrival at SS
(1.1 ps at TT, 0.1 ps at FF), because the model gives only the two ends of
the tree. This moves the model and the flat pass alike, so it does not enter
the comparison.

5 Budgets
=========

The chip side of each budget is the register's clock-to-output delay or its
setup time, since the chip netlist has no wire. The slack that the model
leaves when the chip spends its full budget, counted from the chip
registers' clock, is below at SS for setup and at FF for hold, with a hold
budget of 0 ps.

=======================  =======  ==========  ===========  ==========
Ports                    Budget   Chip side   Setup at     Hold at
                                  at SS       budget, SS   budget, FF
=======================  =======  ==========  ===========  ==========
``smp_*`` in             376      70.6        62.1         40.0
``smp_ready``            376      29.0        208.7        71.9
``ld_*`` in              470      72.1        103.6        43.7
``ld_ready``             470      28.8        140.7        77.5
``bm_*`` out             423      28.7        113.2        36.5
``bm_ready``             423      69.6        57.6         53.0
``dlb_in_*``             470      103.9       221.4        43.4
``dlb_out_*``            470      29.8        252.9        44.2
=======================  =======  ==========  ===========  ==========

Every budget leaves positive slack at every corner. The bus inputs take 100
to 104 ps of clock-to-output from a ``DFFHQNx1`` at SS, against about 70 ps
on the other streams, because of their larger pin capacitance.

6 Pins
======

The floorplan session placed the slice by its LEF at (20, 20) um in R0,
FIRM, in a die of 275.6 x 157.8 um, and sorted its pins by the edge that
their shapes touch. The counts are below.

======  ======  ======
Side    Layer   Pins
======  ======  ======
North   M5      230
South   M5      179
West    M4      146
West    M6      111
East    M4      156
East    M6      101
Over    M9      2
======  ======  ======

All 923 signal pins have one shape each, on the edge of their interface:
the 257 bus inputs on the west edge and the 257 bus outputs on the east
edge, the 163 sample and 67 load stream pins on the north edge, and the 131
beam, 20 ring and 6 TAP pins on the south edge, with the clocks, the core
reset, the scan pins and ``test_mode``. VDD and VSS are the M9 straps over
the slice. The check failed, as it must, on a LEF copy with ``smp_valid``
moved to the south edge.

7 Not done and weaknesses
=========================

The chip netlist covers 26 of the 875 stream ports. The flat pass with the
chip's drive found worse bits outside that subset, by up to 29.4 ps of setup
(``dlb_out_data[112]`` at SS, 663.9 ps) and 18.6 ps of hold
(``dlb_in_data[138]`` at SS), and the model was not timed at those bits.

The chip nets have no wire, so the chip side of each budget holds the
register alone, and the floorplan places no chip register. Only the
functional mode and the core clock were timed. The ring, TAP and scan ports
and both resets were left unconstrained, and the shift and BIST modes were
not read. The abstract was not routed against.

Besides the pin check, the chip target was seen to fail on a model of the
wrong corner, on a flat session given another corner's chip ports, on a
report with a section removed and on an SDC copy that dropped 15 instead of
16 stream port delays.
