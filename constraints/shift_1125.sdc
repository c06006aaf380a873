# ----------------------------------------------------------------------------
# shift_1125.sdc - scan shift mode, 1.125 GHz grade (release 2.0)
# ----------------------------------------------------------------------------

# Scan: reset synchronizers bypassed, SRAM chip enables held low
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# The 1.125 GHz grade, shifted at 10 ns. The crossings are bounded to one
# functional period (888 ps) in this mode too. The core reset's bound is one
# period of core_clk as shift runs it: its paths end at output ports whose
# budgets are 45% of the 10 ns period, so 888 ps there would leave them
# 4 ns short.
set func_period      888
set core_period      10000
set core_reset_bound $core_period

# The streams are idle in shift, so their ports take 45% of the period like
# the scan ports.
set smp_budget  4500
set ld_budget   4500
set bm_budget   4500
set dlb_budget  4500

source [file join [file dirname [info script]] common.sdc]
