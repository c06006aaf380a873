# ----------------------------------------------------------------------------
# shift.sdc - scan shift mode
# ----------------------------------------------------------------------------

# Scan: reset synchronizers bypassed, SRAM chip enables held low
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Release 1.0's grade, 1.0625 GHz, shifted at 10 ns. The core reset is
# bounded to the shift period.
set func_period      941
set core_period      10000
set core_reset_bound $core_period

# The streams are idle in shift, so their ports take 45% of the period like
# the scan ports.
set smp_budget  4500
set ld_budget   4500
set bm_budget   4500
set dlb_budget  4500

source [file join [file dirname [info script]] common.sdc]
