================================
Supply drop at the step memories
================================

The first sign-off (``signoff_first.rst``) failed the static drop on VDD.

.. code-block:: text

   fail drop/VDD: 2.5997 % (at most 2.4), 18.2 mV at g_lane[0].u_rot_lane.u_step.u_mem (8.395, 73.968)
   pass drop/VSS: 1.5946 % (at most 2.4), 11.2 mV at g_lane[1].u_rot_lane.u_step.u_mem (68.349, 73.584)

1 Cause
=======

Two things made that drop. The power check charged each SRAM its Liberty
power on top of the specification's figure, 4 mW for a step memory and
6 mW for a bank, which has since been fixed in the sign-off configuration
(2a1f97a). The rest lies in the grid.

The grid was judged with the flow's own static analysis in a scratch
session: the sign-off run's instance powers, the kit's sheet and cut
resistances and the feed points of ``signoff/chives_dbf.bumps.toml``. On the
layout of 945b961 with the first run's SRAM power it gave 17.2 mV at the
same step memory, against sign-off's 18.2 mV. Each layer was then made ideal
in turn, from M9 downwards, and the worst drop read again.

=========================  =================  =================
Layers made ideal          SRAMs at 6 / 4 mW  SRAMs at 3 / 1 mW
=========================  =================  =================
none                       17.2 mV            7.2 mV
M9                         8.3 mV             2.3 mV
M9 to M6                   5.9 mV             1.5 mV
M9 to M5                   1.1 mV             1.1 mV
=========================  =================  =================

About half of the drop is made in M9, on the way from the VDD bumps to the
north-west and north-east corners, where the corner bumps are VSS. The M9
and M8 straps are already 2 um wide with 1 um between a VDD strap and its
VSS neighbour, the deck's largest width (M9.W.5, M8.W.5) and its spacing
for wide metal (M9.S.8, M8.S.8), so they cannot take more metal. The other
large share is made in the M5 straps over the step memory. A step memory is
6 um tall, so the core's M6 pitch of 4.32 um leaves it one VDD strap, and
the memory's whole current climbed from its M4 pins through a few
0.12 um M5 straps to that one strap.

2 Fix
=====

The step memories get a macro grid of their own, with M5 straps of
0.216 um and M6 straps of 0.288 um at 2.16 um, joined to M7 by V6 arrays at
the 78 nm cut pitch. The banks keep their M5 straps. The new M6 straps lie
over the step memories and their 1 um halo only, so no track of the bus
channel is taken. Grid variants were judged on the routed layout of 945b961
with the grid rebuilt in the scratch session, and only the step memories'
grid was kept, since M6 straps over the banks as well gained 0.2 mV at most.

The grid as built is listed in ``doc/power_grid.rst``, which ``make bumps``
now writes from the power grid stage together with the bump file.

3 Results
=========

The layout of ``outline_freeze.rst`` holds the change. The scratch analysis
on that layout gave the drops below, with the grid as built and with the
earlier macro grid rebuilt in its place.

=================================  ================  ================
VDD drop                           Earlier grid      Step memory grid
=================================  ================  ================
SRAMs at 3 / 1 mW, worst point     7.16 mV           7.16 mV
SRAMs at 3 / 1 mW, lane 0 memory   7.14 mV           5.72 mV
SRAMs at 6 / 4 mW, worst point     17.2 mV           12.9 mV
=================================  ================  ================

At the specification's SRAM power the worst point is now the north-west
bank (b0_s0), which the M9 run sets. The step memory grid takes the lane 0
memory's own drop down by 1.4 mV, and keeps the design under the limit even
at the SRAM power that the first run charged. Sign-off gave the lines below.

.. code-block:: text

   PASS  power        5 of 5 items passed, 619 s
   PASS  ir           2 of 2 items passed, 904 s
   pass drop/VDD: 0.98614 % (at most 2.4), 6.9 mV at u_coef_mem.u_ckpt_b0_s0.u_mem (9.44, 96.864)
   pass drop/VSS: 0.79071 % (at most 2.4), 5.54 mV at u_coef_mem.u_ckpt_b0_s1.u_mem (9.44, 22.296)
   figures: power_mw=58.549

The power is 58.5 mW, of which 28.1 mW is macros. Routing and drc passed
on the same layout (``outline_freeze.rst``).

4 Not checked
=============

The scratch analysis is an estimate for choosing the grid, not sign-off.
Its VSS figure on the first layout was 2 mV under sign-off's. Current
density is not judged, because the kit gives no limit. LVS was not run on
the new grid. The SRAM power rests on the specification's figures.
