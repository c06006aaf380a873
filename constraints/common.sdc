# ----------------------------------------------------------------------------
# common.sdc - clocks, ports and crossings of every mode
# ----------------------------------------------------------------------------
# The mode file sets its case analysis, core_period, func_period (the
# functional core period of the speed grade), core_reset_bound and the
# core_clk port budgets, then sources this file. Units are ps and fF.

set ring_period 10000
set tap_period  20000

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tap_tck  -period $tap_period  [get_ports tap_tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Drive, load and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ============================================================================
# core_clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Samples
set_input_delay  {*}$core_outside -max $smp_budget [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay  {*}$core_outside -min 0           [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$core_outside -max $smp_budget [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0           [get_ports smp_ready]

# Load stream
set_input_delay  {*}$core_outside -max $ld_budget  [get_ports {ld_valid ld_last ld_data[*]}]
set_input_delay  {*}$core_outside -min 0           [get_ports {ld_valid ld_last ld_data[*]}]
set_output_delay {*}$core_outside -max $ld_budget  [get_ports ld_ready]
set_output_delay {*}$core_outside -min 0           [get_ports ld_ready]

# Beams
set_input_delay  {*}$core_outside -max $bm_budget  [get_ports bm_ready]
set_input_delay  {*}$core_outside -min 0           [get_ports bm_ready]
set_output_delay {*}$core_outside -max $bm_budget  [get_ports {bm_valid bm_first bm_data[*]}]
set_output_delay {*}$core_outside -min 0           [get_ports {bm_valid bm_first bm_data[*]}]

# Pass-through bus
set_input_delay  {*}$core_outside -max $dlb_budget [get_ports {dlb_in_valid dlb_in_data[*]}]
set_input_delay  {*}$core_outside -min 0           [get_ports {dlb_in_valid dlb_in_data[*]}]
set_output_delay {*}$core_outside -max $dlb_budget [get_ports {dlb_out_valid dlb_out_data[*]}]
set_output_delay {*}$core_outside -min 0           [get_ports {dlb_out_valid dlb_out_data[*]}]

# Scan chains 0 to 7
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan     [expr {0.45 * $core_period}]

set_input_delay  {*}$core_outside -max $core_scan  $core_scan_in
set_input_delay  {*}$core_outside -min 0           $core_scan_in
set_output_delay {*}$core_outside -max $core_scan  $core_scan_out
set_output_delay {*}$core_outside -min 0           $core_scan_out

# ============================================================================
# ring_clk interfaces
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]
set ring_budget  [expr {0.45 * $ring_period}]

# Register ring
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain 8
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[8]}]

# ============================================================================
# tap_tck interfaces
# ============================================================================

set tap_outside [at_mean_arrival tap_tck]
set tap_budget  [expr {0.45 * $tap_period}]

# TAP pins, with tap_tdo and tap_tdo_en launched on the falling edge
set_input_delay  {*}$tap_outside -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap_outside -min 0           [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_outside -min 0           [get_ports {tap_tdo tap_tdo_en}]

# TAP reset, timed for recovery and removal at the TAP flops
set_input_delay  {*}$tap_outside -max $tap_budget [get_ports tap_trst_n]
set_input_delay  {*}$tap_outside -min 0           [get_ports tap_trst_n]

# ============================================================================
# Asynchronous resets
# ============================================================================

# core_rst_n and ring_rst_n assert at any time and release through rst_sync.
# Every path from them is bounded to one period of their own clock, the core
# reset to core_reset_bound, which the mode file sets. In test mode the
# synchronizers are bypassed, and the resets stay still during shift.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# core_rst_n is asynchronous to core_clk
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports core_rst_n]
# core_rst_n release is taken up by rst_sync, so it has no hold relation
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous to ring_clk
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# ring_rst_n release is taken up by rst_sync, so it has no hold relation
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Clock crossings
# ============================================================================

# The three clocks are asynchronous. Each crossing enters a two-stage
# synchronizer or is held data qualified by one, so its delay is bounded to
# one functional core period of the speed grade in every mode, and its hold
# check is left to the handshake.
set crossing_bound $func_period

# Ring handshake, core side to ring_clk synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring handshake, no hold relation between core_clk and ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring handshake, ring side to core_clk synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring handshake, no hold relation between ring_clk and core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# BIST done and fail flags to tap_tck synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks tap_tck]
# BIST flags, no hold relation between core_clk and tap_tck
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

# BIST start bit to its core_clk synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tap_tck] -to [get_clocks core_clk]
# BIST start, no hold relation between tap_tck and core_clk
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
