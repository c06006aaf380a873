=========================================
Static drop at 1.25 times workload power
=========================================

The specification limits the static drop to 3% of the supply on each rail
at 1.25 times the peak-workload power. The sign-off's ir check judges 2.4%
at the workload's own power, which is the same limit because static drop is
proportional to current. This run gives the drop at 1.25 times for the
hand-off, from the router's own analysis of the final layout with every
power scaled, together with the current of each bump.

``make drop-125`` (scripts of b7128c0) read build/chives_dbf/7_1_fill.odb,
the 235.6 x 117.8 um layout of the die change in 71c0a0e, and the instance
powers of the whole sign-off run of that layout, which ended in SIGNOFF
PASS. It wrote build/drop_125/, the two maps and section 4 of
``doc/power_grid.rst``. Make was given ``-o`` on the database and on the bump
file, so that it left the layout stages and their stamps alone. The run took
11 s, with the router session on four threads on cores 11 to 14.

1 Method
========

The sign-off's power folder holds ``instances.tsv``, the internal, switching,
leakage and total power of each of the 130,952 instances on the workload
(test=workload, mode func, corner TT). Each instance was given its total
times 1.25. Each SRAM first got the figure of ``signoff/chives_dbf.limits.toml``
added to its own pin power from the zero-power Liberty copy, so a bank took
3.75 mW and a step memory 1.28 to 1.30 mW, of which 34 to 49 uW is its pin
power. The sum at 1x,
58.935 mW, equals the sign-off's 58.94 mW, and the analysis drew 73.669 mW.
Every instance of the database was matched by name and master.

The 45 feed points of each net in ``signoff/chives_dbf.bumps.toml`` were
given to the analysis as sources, 2 um squares as wide as the M9 strap, at
0.70 V for VDD and 0 V for VSS, the typical corner's supply. The layers took
the flow's wire values, so M8 and M9 carried the extraction rules'
8.4e-3 and 8.9e-3 kohm/um, which is 0.336 and 0.356 ohm per square.

Each bump's current is the sum over the wire pieces that leave its source
nodes. On each rail the bumps together carry 105.24 mA, the instances'
73.669 mW over 0.70 V, to within 0.003%.

2 Results
=========

The worst drop of each rail is below: the sign-off's own figure at 1x, that
figure times 1.25, and the router's analysis at 1.25 times. The last column
is the router's analysis again with M8 and M9 at 0.401 ohm per square, the
value that the sign-off gives them, run by hand on the same inputs.

=====  ================  ================  ================  ================
Rail   Sign-off, 1x      Sign-off x 1.25   Router, 1.25x     Router, 1.25x,
                                                             M8 and M9 0.401
=====  ================  ================  ================  ================
VDD    6.82 mV, 0.975%   8.53 mV, 1.219%   7.98 mV, 1.139%   8.70 mV, 1.243%
VSS    5.74 mV, 0.820%   7.18 mV, 1.024%   6.63 mV, 0.947%   7.15 mV, 1.021%
=====  ================  ================  ================  ================

Against the 3% limit, the scaled sign-off figures take 41% on VDD and 34%
on VSS, and the router's 38% and 32%. The sign-off's lines were

.. code-block:: text

   drop/VDD pass 0.975 % (at most 2.4), 6.82 mV at u_coef_mem.u_ckpt_b0_s0.u_mem (9.44, 95.808)
   drop/VSS pass 0.81957 % (at most 2.4), 5.74 mV at u_coef_mem.u_ckpt_b0_s1.u_mem (9.44, 22.296)

and the drop target's

.. code-block:: text

   drop_report: VDD sign-off 1x 6.82 mV (0.975%), scaled 8.53 mV (1.219%), router 7.98 mV (1.139%, 38% of 3%) at clkbuf_sram_4 (22.41, 116.37), nearest bump 0,1 VSS 41.5 um, VDD bump 1,1 66.9 um, 105.24 mA
   drop_report: VSS sign-off 1x 5.74 mV (0.820%), scaled 7.18 mV (1.024%), router 6.63 mV (0.947%, 32% of 3%) at clkbuf_sram_5 (22.41, 1.62), nearest bump 0,0 VDD 23.5 um, VSS bump 1,0 57.6 um, 105.24 mA
   drop-125: PASS, build/drop_125/summary.tsv

The worst points lie at the west end of the die, where the corner bumps are
of the other net. They are listed below with the distance to the nearest
bump and to the nearest bump of their own net.

=====  ========  ===============================  ===============  ================  ================
Rail   Analysis  Worst point                      Place, um        Nearest bump      Own net's bump
=====  ========  ===============================  ===============  ================  ================
VDD    sign-off  bank u_ckpt_b0_s0                9.44, 95.81      VSS 0,1, 26.0 um  VDD 1,1, 68.8 um
VDD    router    clkbuf_sram_4, by that bank      22.41, 116.37    VSS 0,1, 41.5 um  VDD 1,1, 66.9 um
VSS    sign-off  bank u_ckpt_b0_s1                9.44, 22.30      VDD 0,0, 15.8 um  VSS 0,1, 55.0 um
VSS    router    clkbuf_sram_5, by that bank      22.41, 1.62      VDD 0,0, 23.5 um  VSS 1,0, 57.6 um
=====  ========  ===============================  ===============  ================  ================

In the router's analysis the banks themselves drop 7.94 mV (b0_s0 on VDD)
and 6.39 mV (b0_s1 on VSS), within 0.03 and 0.24 mV of the clock buffers
beside them. With M8 and M9 at 0.401 ohm per square the VDD worst point is
the bank b0_s0 at 8.70 mV, as in sign-off. The difference between the
router and the scaled sign-off is therefore the M8 and M9 sheet resistance,
and the router's analysis with the flow's values reads 6 to 8% low against
sign-off.

The maps are ``runs/drop_vdd_125.png`` and ``runs/drop_vss_125.png``
(17 KB and 18 KB). They mark the worst point, the bump pads of both nets
and the outline of the MAC lanes. Synthesis keeps names only for registers
and clock gates, so the outline joins the 5 um tiles that hold three or
more of the 2,814 registers of ``g_lane[*].u_mac_lane``, closed over one
tile, with parts of fewer than four tiles left out.

3 Bump currents
===============

The current of every bump is in section 4 of ``doc/power_grid.rst``. The
VDD bumps carry 12.5 to 27.3 mA and the VSS bumps 18.8 to 28.0 mA. The
heaviest are VSS 0,1 (28.0 mA, 27% of the rail) beside the north-west bank
and VDD 1,1 (27.3 mA). The lightest is VDD 2,0 in the middle of the south
edge (12.5 mA).

4 Failing inputs
================

The target was run on bad copies of its inputs, and each stopped it with
the message below.

=========================================  ==============================================================
Bad input                                  Message
=========================================  ==============================================================
power data one instance short              ``u_tap_ctrl.u_running_sync.q$_DFF_P_ is not in .../power.tsv``
sign-off report with an unparsed ir item   ``unparsed ir item drop/VDD: '1.1 percent'``
a voltage of ``nan``                       ``VDD.voltage.csv:5: 'nan' is not a finite number``
current file removed                       ``No such file or directory: .../VSS.current.csv``
=========================================  ==============================================================

5 Not checked
=============

The 1.25x figures scale the powers of one workload run. No run at higher
activity was made, which is sound for a static drop only. The router's
figure is for hand-off, and the sign-off's ir check remains the judge of
the limit. The SRAM power is the specification's fixed figure on
typical-only views, so every figure here is an estimate. The sources are
ideal, so the package and the chip's own grid are left out, and current
density is not judged, because the kit gives no limit.

The router reports one voltage for each macro, so the maps paint a macro in
that one figure. The power data is held to the layout by instance name and
master only: after an ECO that moves cells without renaming or resizing
them, the target would take the old run's powers. The supply of 0.70 V is
set in ``scripts/drop.mk`` and is not read from the sign-off run.
``make bumps`` was not run, since it would rebuild from the grid stage;
``flow/chives_dbf/bumps.tcl`` ran in a scratch session on a link to
3_pdn.odb and wrote the bump file unchanged and sections 1 to 3 unchanged
apart from the note on which command writes which part.
