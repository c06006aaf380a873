# ----------------------------------------------------------------------------
# func_1125.sdc - functional mode, 1.125 GHz grade (release 2.0)
# ----------------------------------------------------------------------------

# Functional: reset synchronizers in use, SRAMs enabled
set_case_analysis 0 [get_ports test_mode]
# Functional: flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# The 1.125 GHz grade, 888 ps rounded down; the port budgets stay the
# chip's figures in ps
set func_period      888
set core_period      $func_period
set core_reset_bound $core_period

set smp_budget  376
set ld_budget   470
set bm_budget   423
set dlb_budget  470

source [file join [file dirname [info script]] common.sdc]
