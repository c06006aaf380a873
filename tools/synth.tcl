# ----------------------------------------------------------------------------
# synth.tcl - synthesis of chives_dbf at the slow corner
# ----------------------------------------------------------------------------
# Files and settings come from the environment, which tools.mk fills in.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first file sets the time unit
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# ============================================================================
# Design and rules
# ============================================================================

read_rtl -top $top {*}$::env(SYNTH_RTL)
set_reset_inputs core_rst_n ring_rst_n tap_trst_n

# Registers keep their names, count and polarity, so that the netlist pairs
# register by register with the RTL in the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# tree's latency drops out of port paths. Ideal clocks time them that way.
set_clock_latency 0 [all_clocks]

# Clock gates come from the clk_gate wrapper; keep every one of them.
set_dont_touch [get_cells -hierarchical *.u_icg]

# Where SYNTH_CLOCK_GATE names a gate cell, register enables become clock
# gates of that cell too, for sets of at least SYNTH_CLOCK_GATE_MIN_BITS
# bits: of the registers of SYNTH_CLOCK_GATE_REGISTERS (all where it is
# empty) but for those of SYNTH_CLOCK_GATE_EXCEPT. Their test enable is
# tied off here and joined to scan_en by the layout's scan stage.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set gating [list -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)]
  if {$::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
    lappend gating -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
  }
  set_clock_gating {*}$gating {*}$::env(SYNTH_CLOCK_GATE_REGISTERS)
}

# The reset synchronizers' test bypass is one kit cell; keep it whole.
set_dont_touch [get_cells -hierarchical *.u_bypass]

# ============================================================================
# Build and reports
# ============================================================================

# Where SYNTH_POWER gives a weight, power counts beside area (1% of power
# worth SYNTH_POWER% of area), judged on the ports' activity of the VCD
# that SYNTH_ACTIVITY names, below the scope SYNTH_ACTIVITY_SCOPE
set synth_options [list -stages $out/synth_stages]
if {[info exists ::env(SYNTH_POWER)] && $::env(SYNTH_POWER) ne ""} {
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
  lappend synth_options -power $::env(SYNTH_POWER)
}
synthesize {*}$synth_options

report_results                         > $out/synth.results
report_cell_usage                      > $out/synth.cells
report_estimate -path_count 20         > $out/synth.estimate
report_checks -path_count 50 -format end > $out/synth.paths
report_self_check                      > $out/synth.selfcheck

write_netlist $out/synth.v
