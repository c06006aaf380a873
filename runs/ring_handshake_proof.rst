====================
Ring handshake proof
====================

The toggle handshake of the register ring (``ring_cdc``, instantiated as
``u_ring_node.u_config_cdc`` from ``ring_clk`` to ``core_clk`` and as
``u_ring_node.u_status_cdc`` the other way) was proved with SymbiYosys
(``make proof``, formal/ring_cdc.sby) at commit a44baaa. A property module is
bound into ``ring_cdc`` and reads its ports and internal state, the two
synchronizer stages included. Both instances are 7 bits wide and differ only
in the reset value of the received data, so one module is proved with free
inputs for each clock direction. Every task passed. The handshake job is
proved without a depth bound by PDR and by 1-inductive k-induction, and the
jobs with resets at any time are proved without a depth bound by PDR.

1 Model
=======

The job runs with ``multiclock on``. Both clocks are free inputs, each flop
takes its input on a rising edge of its own clock, and a flop whose clock
rises in the same step as the other clock reads the other domain's old
values. The two kinds of task assume the following.

===================  ==========================================  ==============================================
Item                 Handshake tasks                             Reset tasks
===================  ==========================================  ==============================================
Clocks               no relation                                 at least one ``core_clk`` edge between two
                                                                 ``ring_clk`` edges (RATIO 1, about 10 in the
                                                                 design)
Power-up             both resets low until each side's reset     both resets low until their own first edge
                     has passed two edges of the other clock,    sees them, then as below
                     then released once on their own clock
Later resets         none                                        any time, for any length at least the minimum
Ring reset length    not used                                    4 ``ring_clk`` edges see it low (2 cycles at
                                                                 the pin, 2 edges of ``rst_sync`` release)
Core reset length    not used                                    low until 4 ``ring_clk`` edges after the first
                                                                 ``core_clk`` edge that sees it (40 ns)
Instances            one task, reset value 0                     config (ring to core, reset value 0x14) and
                                                                 status (core to ring, reset value 0)
===================  ==========================================  ==============================================

The properties are below. The handshake tasks check the events with a
scoreboard: the first launch after the power-up reset is the initialization
transfer, and every later launch is queued and must leave as one event. The
reset tasks pick one launch with a free input, tag it and every launch
before and after it, and carry the tag with ``held`` to the receiving side.

================================  =================================================================  =========
Property                          Statement                                                          Tasks
================================  =================================================================  =========
No repeat                         an event always has a launch that has not yet been flagged         both
Order                             events come in launch order                                        both
Data integrity                    an event's data is the data of its launch                          both
No loss                           a launch is never skipped (reset tasks: unless a reset of either   both
                                  side follows it, or it starts before the receiver's first capture
                                  since its reset)
Bounded delivery                  a launch is flagged by the fourth receive edge after it, under     both
                                  the same condition
Initialization transfer           the first launch after reset reaches ``receive_data`` unflagged    handshake
No event without a launch         every event carries a value that was launched                      resets
Launch only into an idle loop     at a launch, both request stages and the acknowledge equal the     handshake
                                  request
Capture window                    while the receiver can capture, no launch is enabled and ``held``  both
                                  has kept its value since before the previous receive edge
One level change in flight        request, its two stages, acknowledge and its two stages hold at    handshake
                                  most one change of level
================================  =================================================================  =========

The handshake tasks also hold 49 strengthening invariants, which tie the
scoreboard, the reset counters and the receiver's ``first``, ``synced`` and
``loaded`` to the position of the level change in the loop. They are proved
with the properties and make the whole set 1-inductive.

2 Results
=========

Each task was also run alone (``sby -j 1``) for the times below. The whole
job under ``make proof`` (four tasks at a time) took 6.0 min, and 6.7 min
from a clean clone of 48d80e9. No sum in the
job is wider than 4 bits. The SMT tasks run on z3 all the same, and PDR
counterexamples are converted with z3 (``aigsmt z3``).

===================  ===================  ====================================  ==========  ========
Task                 Engine               Bound                                 Result      Time
===================  ===================  ====================================  ==========  ========
handshake_pdr        abc pdr              none                                  proved      6 s
handshake_kind       smtbmc z3            none, 1-inductive (depth 4 run)       proved      < 1 s
handshake_cover      smtbmc z3            2 covers, steps 26 and 33             reached     126 s
config_resets_pdr    abc pdr              none                                  proved      50 s
status_resets_pdr    abc pdr              none                                  proved      73 s
config_resets_cover  smtbmc z3            2 covers, steps 29 and 31             reached     400 s
status_resets_cover  smtbmc z3            2 covers, steps 28 and 32             reached     233 s
config_resets_kind   smtbmc z3            base case to 20 steps, induction      undecided   51 s
                                          failed
status_resets_kind   smtbmc z3            base case to 20 steps, induction      undecided   35 s
                                          failed
===================  ===================  ====================================  ==========  ========

The covers of the reset tasks reach an event of a watched launch that
followed a reset of the sender in mid-traffic, and one that followed a reset
of the receiver. The two reset tasks under k-induction are not in the job.
Their induction step failed at once on the capture window, from a state that
no run reaches, because no invariant ties the tags and reset counters to the
synchronizer stages, and a paused clock lets such a state persist for any
number of steps. The logs end as below.

::

  handshake_pdr:  Property proved.  Time =     5.75 sec
  handshake_kind: Temporal induction successful.
  config_resets_pdr: Property proved.  Time =    49.69 sec
  status_resets_pdr: Property proved.  Time =    73.26 sec
  proof: PASS

3 Assumptions that matter
=========================

The reset tasks were repeated with shorter resets and weaker clock ratios,
with the results below. A failing property is named with the step of its
counterexample.

=======  ==========  ==========  =================================  =================================
RATIO    Ring reset  Core reset  config                             status
=======  ==========  ==========  =================================  =================================
1        4           4           proved                             proved
0        4           4           capture window, step 8             capture window, step 12
1        3           4           capture window, step 14            capture window, step 22
1        4           3           capture window, step 23            no loss, step 39
1        2           4           capture window, step 14            capture window, step 29
1        4           2           no event without a launch, step 7  capture window, step 12
2        3           4           proved                             proved
2        4           3           proved                             proved
2        2           4           capture window, step 22            capture window, step 38
2        4           2           capture window, step 39            no loss, step 26
=======  ==========  ==========  =================================  =================================

With no ``core_clk`` edge between ring edges, a reset counted in ring edges
can end before the core side's synchronizer stages have flushed. With one core
edge per ring cycle, the 4 ring edges that the specification's minimum
lengths give at ``ring_cdc`` are exactly enough for each reset, and with two
core edges, 3 ring edges are. The minimum lengths therefore leave no margin
at RATIO 1 and one ring edge at RATIO 2, both far below the design's ratio of
about 10. The handshake tasks need no clock relation, because they have no
reset after power-up.

4 Bad inputs
============

``make test-proof`` edits a copy of ``ring_cdc.sv`` with sed, runs the
unchanged job on it and passes only if every copy changed and every run ends
in FAIL with a counterexample trace. The breaks below were all caught
(1.0 min). The last column lists the properties that fail with ``abc
--keep-going pdr``, which was run by hand on the same copies. The target
itself stops at the first failing property.

======================  ==============================================  =================  ===========================================
Break                   Edit                                            Task               Properties that fail
======================  ==============================================  =================  ===========================================
capture_stuck           ``capture`` tied to 1                           handshake_pdr      no repeat, integrity, no loss, capture
                                                                                           window
held_enable_stuck       ``held`` written on every ``send_clk`` edge     handshake_pdr      no repeat, integrity, no loss, capture
                                                                                           window
request_unsynced        capture from ``request`` before its stages      handshake_pdr      no repeat, integrity, no loss, capture
                                                                                           window
acknowledge_unsynced    launch from ``acknowledge`` before its stages   handshake_pdr      one level change in flight
first_counted           first transfer after reset flagged              handshake_pdr      no repeat, integrity
echo_counted            echo of a sender reset flagged                  config_resets_pdr  no repeat (watched launch flagged twice)
======================  ==============================================  =================  ===========================================

5 Not proved
============

The model has no delays and no metastability. A synchronizer's first stage
always takes the sampled level, so a launch taken from the acknowledge
before its synchronizer works at the ports and is caught only by the
handshake's own state invariant. Liveness is not proved, since no clock is
assumed to keep running. Bounded delivery counts receive edges only, and
nothing bounds the time to the sender's next launch. The reset tasks prove
weaker statements than the handshake tasks, through one watched launch, and
their no-loss condition uses the receiver's internal ``synced`` flag. Their
tag moves with ``held`` on the design's own capture, so data integrity there
rests on the capture window and on the order of the tags rather than on an
independent count of launches. The
register file around the crossings (``clear_pending``, ``config_event`` and
the clear outputs of ``ring_node``) and ``rst_sync`` itself are outside the
proof, and ``rst_sync`` enters only through the assumed reset lengths. The
power-up reset of the handshake tasks is an assumption, which the reset
tasks cover with the specification's lengths. The job takes about six
minutes, so it is not part of ``make ci``.
