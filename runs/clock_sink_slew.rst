===========================
Clock-pin slew at the SRAMs
===========================

The first sign-off (``signoff_first.rst``) failed the clock-pin slew limit
of 60 ps at TT in every mode.

.. code-block:: text

   fail slew/func/TT: 88.392 ps (at most 60), u_core_rst_sync.meta$_DFF_PN0_/CLK; 142 of 9389 pins over

1 Cause
=======

The slew at every clock sink of that layout was read at TT from its final
database and sign-off's extracted SPEF in a scratch session. All 152 sinks
over 60 ps (140 flops and 12 macro pins, counted on either edge) hang on
only 10 leaf nets, each driven by a BUFx4 with 12 to 18 flops, and every one
of those leaves also carries an SRAM clock pin. The flow takes the SRAM
clock pins off the net while the tree is built and hangs each on the
nearest ungated leaf afterwards, so the tree builder never saw their load.
An SRAM clock pin is 25 fF, as much as some 60 flop clock pins, and lies at
the macro's edge, away from the leaf's cluster. The leaf of bank b1_s1
(``clknet_leaf_32_core_clk``) gave the worst case below, and the reset
synchronizer's two flops were on it by chance.

.. code-block:: text

   12   35.0   80.2   44.8  205.2 ^ clkbuf_leaf_32_core_clk/Y (BUFx4_ASAP7_75t_L)
                88.3   14.0  219.2 ^ u_core_rst_sync.meta$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)

Leaves without an SRAM stayed at or under 35 ps at their flops. The two
leaves that got an SRAM and were driven by a BUFx8 stayed under 60 ps, the
worst at 57.5 ps.

2 Fix
=====

The tree is still built without the SRAMs, so that they stay off a macro
tree of their own. Each SRAM clock pin then gets a BUFx12f of its own,
placed at the pin and fed from the input net of the nearest ungated leaf
buffer. The SRAM so sits at the same depth of the tree as the flops of that
leaf, and its 25 fF no longer loads a register leaf. The buffer cell is
``cts_sram_buffer`` in ``flow/chives_dbf/settings.tcl``.

3 Results
=========

The layout of ``outline_freeze.rst`` (238 x 119 um, RTL of 2a1f97a) holds
the change. The sink slews below were read from its database with
sign-off's SPEF of each corner. The ICG rows are the clock pins of the clock
gates, which sit on trunk nets.

=================================  ===========  ===========  ===========
Pins                               945b961, TT  Now, TT      Now, SS
=================================  ===========  ===========  ===========
Flop clock pins, worst             88.3 ps      34.0 ps      47.9 ps
SRAM clock pins, worst             72.4 ps      21.0 ps      n/a
ICG clock pins, worst              43.0 ps      44.6 ps      56.1 ps
Clock tree buffer inputs, worst    63.6 ps      52.0 ps      61.9 ps
Sinks over 60 ps                   152          0            0
=================================  ===========  ===========  ===========

Sign-off's clocks check then passed, with the lines below.

.. code-block:: text

   PASS  clocks       33 of 33 items passed, 1498 s
   pass slew/func/TT: 34.073 ps (at most 60), u_dlb_stage2.q[235]$_DFF_P_/CLK; 0 of 9389 pins over
   pass port_skew/func/SS/core_clk: 0.010631 ns (at most 0.04705), u_coef_mem.write_word[20]$_DFF_P_/CLK at 0.2371, mean 0.2265; 0 of 1454 port registers over

The core registers on port paths now lie within 10.6 ps of the mean
arrival, against 31.6 ps before, when the reset synchronizer's late leaf set
the worst case. Sign-off gives 20.2 ps of clock skew and a mean latency of 226.5 ps.

4 Not checked
=============

The SS slews were read by the same scratch session, not by sign-off, which
judges clock-pin slew at TT only. The SRAM timing views are typical only,
so paths into the SRAMs are estimates at SS and FF.
