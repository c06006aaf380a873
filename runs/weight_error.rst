===============================
Weight error check of the lanes
===============================

The runs below are of ``python3 model/check_error.py`` at commit 5841ed2. The
script rebuilds the lane arithmetic over 1,152,000 weights (delays of 0.5 to
50 ns with either sign, magnitudes 0.25 to 1, 360 phases) and 6,400 unit
weights that reach an axis, and compares the 14-bit MAC operand with the exact
weight at every subcarrier 0 to 63 after a reload. It fails when any error
reaches -40 dB.

Design formats
==============

With 18-bit weights, steps stored as ``d = s - 1`` with LSB 2^-16, and the
operand saturated to Q1.13, the worst error is -54.8 dB.

.. code-block:: text

   $ python3 model/check_error.py
   step format d16, operand saturation on
   delays +-0.5 to +-50 ns, magnitudes 0.25 to 1, subcarriers 0 to 63 after a reload, limit -40.0 dB
   sweep            1152000 weights  worst   -54.8 dB  at delay +1.5 ns, magnitude 0.25, phase 271.0 deg, subcarrier 60  misses 0
   axis crossings      6400 weights  worst   -62.3 dB  at delay -21.0 ns, magnitude 1.00, phase 90.0 deg, subcarrier 62  misses 0
   WEIGHT ERROR PASS

Failing formats
===============

The check was run twice on formats known to be wrong, to see it fail. The
first holds weights and steps in Q1.13, as the first plan did. Small weights
then lose most of their accuracy to the rotation's rounding, and unit weights
lose magnitude because the largest step below one is 0.99988.

.. code-block:: text

   $ python3 model/check_error.py --step-format q1.13
   step format q1.13, operand saturation on
   delays +-0.5 to +-50 ns, magnitudes 0.25 to 1, subcarriers 0 to 63 after a reload, limit -40.0 dB
   sweep            1152000 weights  worst   -31.5 dB  at delay -2.0 ns, magnitude 0.25, phase 147.0 deg, subcarrier 63  misses 92974
   axis crossings      6400 weights  worst   -39.9 dB  at delay -5.5 ns, magnitude 1.00, phase 273.7 deg, subcarrier 63  misses 16
   WEIGHT ERROR FAIL
   (exit status 1)

The second keeps the design's formats but lets the rounded operand wrap
instead of saturating. A weight near +1 on either axis then reads as -1, an
error of +6 dB. The worst case falls at subcarrier 57, not at the last
subcarrier before the reload, which is why every subcarrier is checked.

.. code-block:: text

   $ python3 model/check_error.py --no-saturation
   step format d16, operand saturation off
   delays +-0.5 to +-50 ns, magnitudes 0.25 to 1, subcarriers 0 to 63 after a reload, limit -40.0 dB
   sweep            1152000 weights  worst     6.0 dB  at delay -32.5 ns, magnitude 1.00, phase 20.0 deg, subcarrier 57  misses 4856
   axis crossings      6400 weights  worst     6.0 dB  at delay -12.5 ns, magnitude 1.00, phase 8.5 deg, subcarrier 63  misses 1420
   WEIGHT ERROR FAIL
   (exit status 1)

Summary
=======

The results are below.

=====================================  ==========  ==========  =======
Format                                 Worst       Misses      Result
=====================================  ==========  ==========  =======
Q1.13 weights and steps (first plan)   -31.5 dB    92,990      fail
d16 steps, operand without saturation  +6.0 dB     6,276       fail
d16 steps, operand saturated (design)  -54.8 dB    0           pass
=====================================  ==========  ==========  =======

Model self-test and vector check
================================

``python3 model/test_model.py`` passes its 12 tests. On a copy of the model
with the operand saturation removed it failed 4 of them
(``test_array_forms_match``, ``test_full_scale_checkpoint_reaches_axis``,
``test_o2_wrap_case``, ``test_operand_saturation``) and exited 1.
``python3 model/gen_cases.py --check`` passes on the committed vectors. On a
copy of the tree with one digit of tests/cases/basic/beams.hex changed it
printed ``stale or missing: tests/cases/basic/beams.hex`` and exited 1.

Not checked here: delays beyond 50 ns are outside the specified range. One
run with ``--max-delay-ns 660`` gave -55.8 dB on a coarser grid of 100 delays.
