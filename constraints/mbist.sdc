# ----------------------------------------------------------------------------
# mbist.sdc - memory BIST at core clock
# ----------------------------------------------------------------------------

# BIST runs in functional mode: reset synchronizers in use, SRAMs enabled
set_case_analysis 0 [get_ports test_mode]
# BIST runs in functional mode: flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# BIST run: every memory takes the March through its BIST port. The select
# flop stores 1, which its QN output shows as 0.
set_case_analysis 0 [get_pins {u_mbist_ctrl.mbist_select*/QN}]

# Release 1.0's grade, 1.0625 GHz
set func_period      941
set core_period      $func_period
set core_reset_bound $core_period

set smp_budget  376
set ld_budget   470
set bm_budget   423
set dlb_budget  470

source [file join [file dirname [info script]] common.sdc]
