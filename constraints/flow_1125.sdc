# ----------------------------------------------------------------------------
# flow_1125.sdc - placement and repair, all modes at once, 1.125 GHz grade (release 2.0)
# ----------------------------------------------------------------------------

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

# ============================================================================
# Test controls
# ============================================================================

# test_mode and scan_en are left free so that shift paths get hold repair and
# scan_en gets a buffer tree. Both are static in every sign-off mode, so they
# are timed here from the clock edge, which is tighter than any mode needs.
set_input_delay {*}$core_outside 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$ring_outside 0 [get_ports {test_mode scan_en}] -add_delay
