====================================
Hand-off views of the 0ef6744 layout
====================================

``make views`` wrote the hand-off views from build/chives_dbf, the layout
that the sign-off run of 0ef6744 judged (``signoff_pass.rst``), with the
scripts of af44ed6. The layout was not rebuilt. Before the run, every stage
stamp from synthesis to fill was recomputed from the current sources and
found equal to the one in the build folder, and no layout input has changed
since 0ef6744. The run took 34 s on cores 7 to 10, one session a step on
four threads. At 3f1effa the intermediate files left the views folder, and a
second run gave the same LEF, models and SDC files byte for byte. The view
check passed, and each of its eleven bad inputs failed it (``make
test-views``).

1 Results
=========

The views and the check are below. The log lines of the sessions are kept in
``tools/excerpts/views.txt``.

==========================  ==========  ===================================================
View                        Size        Check
==========================  ==========  ===================================================
chives_dbf.gds              74.6 MB     copy of the signed-off GDS, not checked again
chives_dbf.lef              148 KB      238.0 x 119.0 um, 925 pins with the DEF's shapes,
                                        VDD 38 and VSS 37 M9 shapes, M1 to M9 obstructed
chives_dbf_{ss,tt,ff}.lib   2.5 MB      923 ports with the netlist's directions, nominal
                                        conditions of the corner
chives_dbf_{ss,tt,ff}.spef  61.8 MB     56,759 nets, every net of two or more connections
chives_dbf.v                9.7 MB      923 ports equal to the DEF's pins
chives_dbf.pg.v             13.2 MB     copy of the flow's netlist, not checked
chives_dbf_{mode}.sdc       0.39 MB     clocks of the mode, a driving cell on every input
==========================  ==========  ===================================================

The netlist has 382 nets of one connection, such as the unused carry outputs
of adder cells, which carry no wire and are not in the SPEF. The check's
last lines were

.. code-block:: text

   pass worst clock-to-output falls from slow to fast: ss 914.6 ps, tt 633.5 ps, ff 478.9 ps
   pass build/chives_dbf/views/chives_dbf_ss.spef names all 56759 nets of two or more connections (382 nets of one pin or none carry no wire)
   pass build/chives_dbf/views/chives_dbf_func.sdc gives every input a driving cell
   check_views: PASS

2 Timing in the model sessions
==============================

Each model session timed the block on its own SPEF before writing the
model. The worst slacks below are those of the router's timer in the
functional mode. The hold column with the driving cell comes from a scratch
session with the full constraints and the same SPEF.

===========================  ===========  ==============  =============
Figure                       Sign-off     Model session   With driver
===========================  ===========  ==============  =============
Setup, SS                    +16.3 ps     +8.8 ps         +8.8 ps
Hold, FF                     +8.1 ps      +5.3 ps         +8.2 ps
===========================  ===========  ==============  =============

The router's timer reads setup 7.5 ps lower than sign-off on the same
layout, so the models' minimum period of 932.2 ps at SS is likely about
that much pessimistic. Without the driving cell the worst hold path at FF is the
first flop of chain 8 (``u_ring_node.idle_seen``, from ``scan_in[8]``), whose
input now arrives with no driver delay. This is the intended change, since
the chip's own driver takes that place.

The clock tree latency in the models, at zero input slew on the rising
edge, is below.

==========  ===============  ===============  ===============
Clock       SS               TT               FF
==========  ===============  ===============  ===============
core_clk    195.9-232.6 ps   145.9-172.2 ps   117.2-140.4 ps
ring_clk    39.8-43.7 ps     30.5-33.3 ps     25.2-27.5 ps
tap_tck     44.6-54.6 ps     33.5-42.3 ps     27.2-35.6 ps
==========  ===============  ===============  ===============

3 Findings and open items
=========================

The three SPEF files are not identical. Every net has the same total
capacitance in all three, but the resistor networks of 51 nets differ
between the corner sessions, in node order and in a few values. A repeated
session of one corner gave the same file byte for byte, and an extraction
without any library loaded gave a third variant. The views keep one SPEF
per corner as written in that corner's session.

The models leave out the path exceptions that name a destination clock, as
the router warns. In these constraints such exceptions are only the bounds
and hold waivers between the three clocks, which begin and end at registers
inside the block. ``scan_en`` and ``test_mode`` have no arc in the models,
which are of the functional mode only.

The first stage of each of the five synchronizers on ``core_clk`` and
``ring_clk`` is on a scan chain (never at its end), although *Chives-DBF
Specification*, section 6.6, lists such stages as off the chains. The 71
flops off the chains are the 67 on ``tap_tck`` and the 4 reset synchronizer
stages. The integration notes state this.

Not done: the views were not read into a chip-level run, the models were not
compared against flat timing of the netlist, and the abstract was not
routed against. The GDS copy was not checked again beyond the sign-off of
the same file.
