# ----------------------------------------------------------------------------
# func.sdc - functional mode
# ----------------------------------------------------------------------------

# Functional: reset synchronizers in use, SRAMs enabled
set_case_analysis 0 [get_ports test_mode]
# Functional: flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Release 1.0's grade, 1.0625 GHz
set func_period      941
set core_period      $func_period
set core_reset_bound $core_period

set smp_budget  376
set ld_budget   470
set bm_budget   423
set dlb_budget  470

source [file join [file dirname [info script]] common.sdc]
