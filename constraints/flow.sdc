# ----------------------------------------------------------------------------
# flow.sdc - placement and repair, all modes at once
# ----------------------------------------------------------------------------

set core_period 941

set smp_budget  376
set ld_budget   470
set bm_budget   423
set dlb_budget  470

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Test controls
# ============================================================================

# test_mode and scan_en are left free so that shift paths get hold repair and
# scan_en gets a buffer tree. Both are static in every sign-off mode, so the
# budget here only has to be tighter than the shift period.
set test_budget [expr {0.45 * $core_period}]

set_input_delay {*}$core_outside -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0            [get_ports {test_mode scan_en}]
set_input_delay {*}$ring_outside -max $test_budget [get_ports {test_mode scan_en}] -add_delay
set_input_delay {*}$ring_outside -min 0            [get_ports {test_mode scan_en}] -add_delay
