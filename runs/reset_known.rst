==============================================
Control outputs after reset, RTL and netlist
==============================================

The block's control outputs were watched for unknown values after reset in a
four-state simulation of the RTL and of the routed netlist (``make
reset-known``). At commit 4a290e4 both runs failed on ``bm_first``, which
stayed unknown after the power-up reset until the first beam left, and every
other control output stayed known. Commit ded6335 holds ``bm_first`` low
without a beat, and both runs pass at commit 72d05d2. The netlists are
``7_1_fill.v`` of scratch layouts that ``make gds`` built from clean exports
of the two commits (scan_shift.rst describes the first).

1 Method
========

The testbench (tb/reset_known_tb.sv) drives every input to a known level
from time zero, with ``test_mode`` and ``scan_en`` at 0. The resets are
applied as the interface specification's reset table states: the three
together at power-up, then in mid-traffic the core reset alone, the ring
reset alone, the TAP reset alone and all three together. Each is released
after its minimum length (43 ``core_clk`` cycles and 40 ns, 20 ns, and 10 ns
with ``tap_trst_n`` released 4 ns after a rising TCK edge). Between the
resets, set loads of 1,056 words run with samples, a random ``bm_ready``,
the bus, ring read and write frames, and TAP shifts of IDCODE, MBIST_STATUS,
BYPASS and an unused instruction.

Each output is sampled every 20.5 ps from the first release of its own
domain's reset, half a picosecond away from any clock edge. ``tap_tdo`` is
judged only while ``tap_tdo_en`` is high. The netlist run uses the kit's RVT
cell models without timing and the SRAM models in tb/models.

2 Results
=========

The outcome for each output at 4a290e4 is below. The traffic reached every
output: 2 set loads, 212 beam beats and 109 TCK cycles with ``tap_tdo_en``
high.

==================  ===========================  ===========================
Output              RTL                          Netlist
==================  ===========================  ===========================
smp_ready           known                        known
ld_ready            known                        known
bm_valid            known                        known
bm_first            unknown, 42.4 to 1,192.7 ns  unknown, 42.4 to 1,192.7 ns
dlb_out_valid       known                        known
ring_out_valid      known                        known
tap_tdo_en          known                        known
tap_tdo (enabled)   known                        known
==================  ===========================  ===========================

The logs of both runs end as below.

::

  reset: power-up resets released at 42.345 ns
  RESET FAIL bm_first is x at 42.3535 ns
  reset: 2 set loads, 212 beam beats, 109 TCK cycles with TDO enabled
  RESET FAIL bm_first unknown in 56116 samples from 42.3535 to 1192.7110 ns

The cause is in out_round.sv. While the output buffer is empty, ``bm_first``
is taken from ``round_first``, which has no reset and is loaded through the
gated clock of the rounding register only when a beam sum arrives.
``bm_valid`` is low in that time, but an unknown ``bm_first`` spreads
through a receiver's logic in a four-state run of the chip.

3 Fix
=====

Commit ded6335 drives ``bm_first`` as ``bm_valid`` and the flag of the beat
on offer, so it is low whenever no beat is offered. The runs before and
after are below.

=======  ======================  ================================  =========
Commit   Design                  bm_first                          Verdict
=======  ======================  ================================  =========
4a290e4  RTL                     unknown, 42.4 to 1,192.7 ns       fail
4a290e4  routed netlist          unknown, 42.4 to 1,192.7 ns       fail
72d05d2  RTL                     known                             pass
72d05d2  routed netlist          known                             pass
=======  ======================  ================================  =========

The traffic of the runs at 72d05d2 reached the outputs as before, and each
log ends with ``RESET PASS``.

4 Bad inputs
============

Each bad input below made the check fail on the output behind it, at both
commits (``make test-reset-known``).

==================  =====================================  ====================================
Case                Input                                  Result
==================  =====================================  ====================================
input_unknown       RTL, ``ring_in_valid`` left unknown    ``ring_out_valid`` unknown from
                                                           75.3 ns
tap_reset_left_out  netlist, ``tap_trst_n`` never          ``tap_tdo_en`` unknown from 42.4 ns,
                    asserted                               ``ld_ready`` from 45.7 ns, no load
==================  =====================================  ====================================

The TAP case is run on the netlist only. In the RTL the next-state case
statement takes its default branch, Test-Logic-Reset, for an unknown state,
so the TAP is known after the first TCK edge and the RTL run passes
``tap_tdo_en`` without the reset.

5 Not checked
=============

The run covers functional mode with one traffic pattern. No BIST run is
started, and ``test_mode`` is never high. Glitches shorter than the 20.5 ps
sampling step are not seen, and the simulation has no delays.
