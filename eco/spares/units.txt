# ----------------------------------------------------------------------------
# units.txt - control units that get spare groups beside them
# ----------------------------------------------------------------------------
# One unit a line: name, spare flop kind that its registers need (any or
# reset) and the register names that belong to it. A register is an
# instance of an SDF*, DFF* or ASYNC* master, and a name matches it with
# the DEF escapes removed, * as the only wildcard. A line that starts with
# blanks continues the unit above.
# Data words (output entries, round data, sample copies, load words and
# held weights) and the compare flops at each bank are left out.

ring_node       any     u_ring_node.*
tap             reset   u_tap_ctrl.*
bist            any     u_mbist_ctrl.*
round_control   any     u_out_round.fill* u_out_round.fullscale* u_out_round.read_ptr*
                        u_out_round.write_ptr* u_out_round.round_valid* u_out_round.round_first*
                        u_out_round.shift_q*
sample_control  any     u_smp_stage.copy_load* u_smp_stage.copy_wait* u_smp_stage.count_k*
                        u_smp_stage.credit* u_smp_stage.overflow* u_smp_stage.ready_q*
                        u_smp_stage.resync* u_smp_stage.seq_* u_smp_stage.since*
set_control     any     u_coef_mem.active_set* u_coef_mem.set_valid* u_coef_mem.load_count*
                        u_coef_mem.load_error* u_coef_mem.ready_q* u_coef_mem.write_index*
                        u_coef_mem.write_set* u_coef_mem.write_valid*
