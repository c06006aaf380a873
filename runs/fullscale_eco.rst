=========================================
Release 1.1: full-scale flags as a change
=========================================

Release 1.1 adds the full-scale flags (FULLSCALE at ring address 0x05 and
CLEAR bit 2) as a functional change of release 1.0's routed database, by
the method of *Chives-DBF Specification*, section 13. Release 1.0's files
are unchanged, and ``make signoff`` builds release 1.0 first and then the
change. The figures below come from the change as built by the flow of
commit 667efdf and unchanged since (``make fullscale-gds``), and from the
sign-off run of section 6, at commit 8c91242.

1 Changed points
================

The patched RTL synthesized in 8 s, to 43,141 cells by the sign-off's count
(42,562 in release 1.0). The first changed-point run paired every release
register by name and left 15 registers of the resynthesized netlist without
a partner, and no release register. The second run, with those 15 cut to
inputs, compared 20,219 points, left none undecided, and found 4 that
differ: bits 3:0 of the ring node's outgoing byte. The registers are
below.

====================================================  =========  ================
Register                                              Clock      Kind
====================================================  =========  ================
``u_out_round.fullscale[3:0]``                        core_clk   new
``u_ring_node.u_status_cdc.held[10:7]``               core_clk   new
``u_ring_node.u_config_cdc.receive_data[7]``          core_clk   new
``u_ring_node.u_status_cdc.receive_data[10:7]``       ring_clk   new
``u_ring_node.u_config_cdc.held[7]``                  ring_clk   new
``u_ring_node.clear_pending[2]``                      ring_clk   new
``u_ring_node.ring_out_data[3:0]``                    ring_clk   next state changed
====================================================  =========  ================

The patch copied the 15 registers with 147 gates of their fan-in from the
resynthesized netlist, added the 16 gates of the synthesized read term and
one OR2 in front of each of the 4 changed D inputs: 182 cells. A patch list
without the entry of ``ring_out_data[2]`` stops the stage with
``build_patch: changed point u_ring_node.ring_out_data[2]$_SDFF_PP0_ data
has no patch`` (``make test-fullscale-patch``).

2 Placement, clocks and chains
==============================

The cells were placed at the mean of their drivers and loads and then
legalized with every released cell locked: 62.7 um of displacement in all,
1.5 um at most. The frozen check found 0 cells moved, removed or resized.
The 9 core_clk registers joined the ungated leaves ``clknet_leaf_135`` and
``clknet_leaf_136`` of core_clk, as their counterparts in the resynthesized
netlist are clocked straight from the port, and not the gated leaves of the
rounding register and the output buffer beside them. The 6 ring_clk
registers joined ``clknet_leaf_1`` and ``clknet_leaf_2`` of ring_clk. The
chain lengths before and after are below.

=========  =========  ==============  ==============
Chain      Clock      Release 1.0     Release 1.1
=========  =========  ==============  ==============
0 to 4     core_clk   1,157 or 1,158  unchanged
5          core_clk   1,157           1,166
6, 7       core_clk   1,157, 1,158    unchanged
8          ring_clk   60              66
=========  =========  ==============  ==============

All 9 core registers went into chain 5, whose released flops lie nearest.
``make fullscale-checks`` shifted every chain at its new length (SCAN PASS 9
chains) on the final netlist.

3 Routing
=========

The 357 nets whose pins changed lost their wires and were routed again,
globally and then in detail: 23 router markers after the first pass, 0
after the third. The release's hold stage then ran over every endpoint
and found none under its 10 ps margin, so it added no buffer. The first
build created the new registers with plain brackets in their names, while
the released names hold escaped ones. The parasitics check then failed on
42 partly annotated nets and the power check could not read the SPEF
(``net u_out_round.fullscale\[0\]$_SDFF_PP0_ not found``). The names are
now created escaped, and both checks pass.

4 Timing, power and drop
========================

Setup is unchanged, and hold at the fast corner lost 1.75 ps. The worst
hold path is a new scan hop, from ``u_out_round.g_entry[2].entry_word[93]``
on the output buffer's gated clock (clock pin at 120.4 ps) through a hold
buffer into ``u_out_round.fullscale[0]/SI`` on ``clknet_leaf_135``, an
ungated leaf three levels deeper (149.7 ps). The 29 ps of skew leave +11.3
ps, above the hold stage's 10 ps margin. The figures of release 1.0's
sign-off of e8e886a and of the change are below.

==================================  ================  ================
Figure                              Release 1.0       Release 1.1
==================================  ================  ================
Setup at SS                         +23.1 ps          +23.1 ps
Hold at FF                          +13.1 ps          +11.3 ps
Hold at SS                          +32.4 ps          +32.4 ps
Shift setup at SS                   +716.0 ps         +716.0 ps
Clock-pin slew at TT                27.0 ps           27.6 ps
Port skew, core_clk at SS           12.5 ps           12.5 ps
Workload power                      58.94 mW          58.96 mW
Static drop VDD / VSS               0.975% / 0.820%   0.975% / 0.820%
Cells from synthesis                42,562            43,141
Cells added                         n/a               182
Nets rerouted                       n/a               357
==================================  ================  ================

The goals of the change were set from the patch before the layout run: at
most 220 cells added and 600 nets rerouted.

5 DRC and views
===============

Each DRC draw of the sign-off checks 58 of the die's 288 windows. The 182
added cells lie in 16 windows. Three more draws ran on the changed layout
(``signoff run signoff/chives_dbf_fullscale.toml --only drc --seed N``, each
into its own folder), and ``scripts/drc_windows.py --cells`` counted from
their window files the windows and added cells that the draws checked. All
passed, with no marker in a rule that stock blocks keep clean, and together
they checked every added cell. The draws are below.

=======  =========  ===========================  ================  ===================================
Seed     New tiles  Tiles with added cells left  Added cells left  Markers in rules stock blocks break
=======  =========  ===========================  ================  ===================================
default  58         11                           109               182,585 in 15 rules
33       41         5                            42                181,540 in 17 rules
25       27         2                            24                185,051 in 16 rules
26       23         0                            0                 182,581 in 16 rules
=======  =========  ===========================  ================  ===================================

``make fullscale-views`` built the release 1.1 views from the changed
layout, and the view check passed, after a first build that read release
1.0's database, which the check failed for the 182 new nets missing from
the SPEF. ``make fullscale-chip`` read the new views into the chip-level
session at each corner. Every port figure is within 4 ps of release 1.0's
but ``bm_valid``, whose setup slack at the chip registers fell by 18.2 ps
at SS, to 588.2 ps, with 15.2 ps more hold slack, because ``round_valid``
now also drives the flags' logic.

6 What was run and what was not
===============================

- ``signoff run signoff/chives_dbf_fullscale.toml -j 8 --record`` at
  8c91242: SIGNOFF PASS, 29 checks passed, the goals of the change among
  them (runs/excerpts/signoff_fullscale_8c91242.txt). Mutants 30 of 30 and
  19 of 20 control mutants; the survivor is release 1.0's mutant 98. Lines
  99.46% and branches 95.92%. Every bench run, ``test=fullscale`` included,
  passed on the resynthesized and on the final netlist.
- ``signoff run signoff/chives_dbf_fullscale.toml -j 8 --release`` at
  2f73d20, with the bench patch of 6ac0b78, which adds a check that each
  stimulus of the isolated set flags its own beam alone: SIGNOFF PASS, 30
  checks passed, the record check with the figures of 8c91242 among them
  (runs/excerpts/release_fullscale_2f73d20.txt). This commit is release
  1.1.
- ``make signoff`` in a fresh clone of ecea931, with a copy of the locked
  files beside it: release 1.0 and then the change were built, and both
  configurations ended in SIGNOFF PASS (29 and 30 checks), with the own
  checks, their bad inputs, the equivalence of the change and the views of
  both releases passing, in 36 minutes
  (runs/excerpts/make_signoff_ecea931.txt). Both filled layouts were
  byte-identical to those of the runs above.
- CI (``bash .ci/run`` in a fresh clone, with an empty HOME) passed in 7
  minutes at 1fcc0d3, with the change's lock, design and bench checks.
- Before the bench patch, ``--only logic,timing,layout,decks`` on the first
  build (which failed parasitics, power and drop on the names of section 3)
  and ``--only parasitics,power,ir,slack,frozen,equiv,routing,clocks,electrical``
  after the fix.
- ``make fullscale-equivalence`` (the final netlist against the patched
  RTL), ``make fullscale-checks`` with their bad inputs, ``make
  test-fullscale-patch``, ``make fullscale-views`` and ``make
  fullscale-chip`` passed.
- None of the 50 mutants that the sign-off drew fell in the new logic. The
  testbench's own broken copies of the patched RTL (18, in a scratch folder)
  were caught but one, which drives the read term into ``ring_out_data``
  during a ring reset, when ``ring_out_valid`` is low and the byte has no
  defined value.
- Clipping at SHIFT 15 cannot occur: the largest beam sum is about 2^26, so
  no beat reaches full scale above SHIFT 10. The run checks that nothing
  sets a flag at SHIFT 11 and 15.
