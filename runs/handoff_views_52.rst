====================================
Hand-off views of the e8e886a layout
====================================

``make views`` wrote the hand-off views again from build/chives_dbf, the
235.6 x 117.8 um layout with the routed hold stage that the sign-off run of
e8e886a judged (*Outline at 52% utilization*, section 5), and ``make
test-views`` fed the view check its bad copies. No layout stage and no
sign-off check was run. No file of rtl/, flow/ or constraints/ has changed
since e8e886a, and the filled DEF and the GDS in the build folder have the
checksums that the sign-off report lists for its inputs. The view, chip and
drop scripts were last changed at 667cc93. The views took about 40 s, one
session a step on four threads. The view check passed, and each of its
eleven bad copies failed it for its own cause (``make test-views``: 12
passed, 0 failed).

1 Results
=========

The views and the check are below.

==========================  ==========  ===================================================
View                        Size        Check
==========================  ==========  ===================================================
chives_dbf.gds              74.3 MB     copy of the signed-off GDS, not checked again
chives_dbf.lef              149 KB      235.6 x 117.8 um, 925 pins with the DEF's shapes,
                                        VDD 37 and VSS 37 M9 shapes, M1 to M9 obstructed
chives_dbf_{ss,tt,ff}.lib   2.5 MB      923 ports with the netlist's directions, nominal
                                        conditions of the corner
chives_dbf_{ss,tt,ff}.spef  62.0 MB     56,902 nets, every net of two or more connections
chives_dbf.v                9.7 MB      923 ports equal to the DEF's pins
chives_dbf.pg.v             13.1 MB     copy of the flow's netlist, not checked
chives_dbf_{mode}.sdc       0.42 MB     clocks of the mode, a driving cell on every input
==========================  ==========  ===================================================

The check wrote 45 pass lines and no failure. Those that changed with the
layout were

.. code-block:: text

   pass LEF size 235.6 x 117.8 um equals the DEF die
   pass LEF power pin VDD (POWER, 37 shapes)
   pass LEF power pin VSS (GROUND, 37 shapes)
   pass worst clock-to-output falls from slow to fast: ss 906.3 ps, tt 627.6 ps, ff 473.4 ps
   pass build/chives_dbf/views/chives_dbf_ss.spef names all 56902 nets of two or more connections (381 nets of one pin or none carry no wire)
   check_views: PASS

The worst clock-to-output delay still falls from SS to TT to FF, as it
must when each model session holds its own corner alone. The bad size copy failed with
``FAIL LEF size 235.6 x 118.8 um, DEF die 235.6 x 117.8 um`` and the
slow-as-fast copy with ``ss 906.3 ps, tt 627.6 ps, ff 906.3 ps``.

The three SPEF files give every net the same total capacitance. The
networks of 61 nets differ between the corner sessions in a few values in
the sixth digit (a resistor of ``_00071_`` is 4.96791e-05 at SS and
4.96792e-05 at FF), found by comparing the files net by net.

The pin spans in section 3 of *Chives-DBF Integration Notes* were read from
the pin centres of the filled DEF by a short script kept outside the
repository. Run on the DEF of the 238 x 119 um layout rebuilt from 965792d,
the same script gave every span of the earlier notes. The view check holds
the LEF's pin shapes equal to the DEF's. The figures of both layouts are
below.

===========================================  =====================  ==========================
Figure                                       0ef6744, 238 x 119 um  e8e886a, 235.6 x 117.8 um
===========================================  =====================  ==========================
LEF size, um                                 238.0 x 119.0          235.6 x 117.8
M9 supply shapes, VDD / VSS                  38 / 37                37 / 37
Signal pins                                  923                    923
SPEF nets                                    56,759                 56,902
Nets of one connection or none               382                    381
Nets whose network differs between corners   51                     61
Worst clock-to-output, SS / TT / FF, ps      914.6 / 633.5 / 478.9  906.3 / 627.6 / 473.4
===========================================  =====================  ==========================

2 Timing in the model sessions
==============================

Each model session timed the block on its own SPEF before writing the
model, in the functional mode without the input driving cell. The worst
slacks that the router's timer reported there are below, beside the
sign-off's on the same layout.

===================  ===========  ==============  ===========  ==============
Figure               0ef6744      0ef6744 model   e8e886a      e8e886a model
                     sign-off     session         sign-off     session
===================  ===========  ==============  ===========  ==============
Setup, SS            +16.3 ps     +8.8 ps         +23.1 ps     +16.7 ps
Hold, FF             +8.1 ps      +5.3 ps         +13.1 ps     +12.8 ps
===================  ===========  ==============  ===========  ==============

.. code-block:: text

   ss: worst slack max 16.7, worst slack min 33.2
   tt: worst slack max 181.4, worst slack min 21.9
   ff: worst slack max 253.0, worst slack min 12.8

The router's timer now reads setup 6.4 ps lower than sign-off (7.5 ps on
the 0ef6744 layout), so the minimum period of 924.3 ps that the SS model
gives ``core_clk`` is likely about that much pessimistic. On the 0ef6744
layout the first flop of chain 8 set the hold without the driving cell. On
this layout the routed hold stage has put a buffer ahead of that chain's
first flop. The model session does not report its worst hold path, so the
path behind +12.8 ps is not known.

The clock tree latency in the models, read from the first value of the
positive-unate ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(zero input slew, rising edge), is below.

==========  ================  ================  ================
Clock       SS                TT                FF
==========  ================  ================  ================
core_clk    194.12-232.12 ps  143.64-173.72 ps  115.58-141.64 ps
ring_clk    39.34-43.00 ps    29.95-32.80 ps    24.56-27.09 ps
tap_tck     65.74-73.49 ps    50.60-54.97 ps    41.79-44.47 ps
==========  ================  ================  ================

The ``tap_tck`` latency is 19 to 21 ps longer at SS than on the 0ef6744
layout (44.6-54.6 ps). The clock tree holds one more level on that clock
now: the root buffer drives three buffers, which drive six leaf buffers,
while the 238 x 119 um layout (rebuilt from 965792d for *Outline at 52%
utilization*) has five leaf buffers on the root. The ``core_clk`` and
``ring_clk`` latencies moved by at most 2.3 ps.

3 Chip session and drop on this layout
======================================

``make chip-session`` was run on these views (seven sessions of four
threads). It gave every figure of the tables in
*Chip-level session on the 235.6 x 117.8 um layout*, which read the views
of 71c0a0e, again to the last digit, model and flat layout agreeing within
0.9 ps on all 26 ports at every corner. The one buffer of the hold stage
drives the scan input of the ring chain's first flop, which the session does
not time.

.. code-block:: text

   slice clock tree path at zero slew: min 194.12 ps, max 232.12 ps, chip registers at 213.1 ps
   chip registers at 213.1 ps, flat mean clock arrival 229.8 ps with the block's drive and 215.3 ps with the chip's
   chip_pins: PASS

``make drop-125`` was run on the same layout with the instance powers of
the e8e886a sign-off run. It matched 130,954 instances (130,952 on the
layout of 71c0a0e) and gave the figures of *Static drop at 1.25 times
workload power* again, so section 4 of *Chives-DBF power grid* was written
unchanged.

.. code-block:: text

   drop_report: 130954 instances, 58.935 mW at 1x, 73.669 mW at 1.25x, 8 x fakeram_256x64 at 3.75 mW, 4 x fakeram7_64x28 at 1.25 mW
   drop_report: VDD sign-off 1x 6.82 mV (0.975%), scaled 8.53 mV (1.219%), router 7.98 mV (1.139%, 38% of 3%) at clkbuf_sram_4 (22.41, 116.37), nearest bump 0,1 VSS 41.5 um, VDD bump 1,1 66.9 um, 105.24 mA
   drop_report: VSS sign-off 1x 5.74 mV (0.820%), scaled 7.18 mV (1.024%), router 6.63 mV (0.947%, 32% of 3%) at clkbuf_sram_5 (22.41, 1.62), nearest bump 0,0 VDD 23.5 um, VSS bump 1,0 57.6 um, 105.24 mA

4 Not done
==========

The scratch session that timed hold with the driving cell was not run
again. The chip session covers 26 of the 875 stream ports in the functional
mode on ``core_clk``, and the abstract was not routed against. The shift
and BIST SDC files were checked only by the view check. The GDS copy was
not checked beyond its checksum against the sign-off report's input.
