# ----------------------------------------------------------------------------
# func.sdc - functional mode
# ----------------------------------------------------------------------------

# Functional: reset synchronizers in use, SRAMs enabled
set_case_analysis 0 [get_ports test_mode]
# Functional: flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

set core_period 941

set smp_budget  376
set ld_budget   470
set bm_budget   423
set dlb_budget  470

source [file join [file dirname [info script]] common.sdc]
