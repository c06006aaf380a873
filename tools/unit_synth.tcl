# ----------------------------------------------------------------------------
# unit_synth.tcl - one unit synthesized for its equivalence check
# ----------------------------------------------------------------------------
# As tools/synth.tcl keeps them: registers by name, count and polarity,
# here for one module with its parameters, clocked at UNIT_PERIOD_PS picoseconds, with
# the enables of UNIT_CLOCK_GATE_REGISTERS (all where empty) turned into
# gates of UNIT_CLOCK_GATE, where it names a cell.

set_thread_count $::env(SYNTH_THREADS)
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

set parameters {}
foreach item $::env(UNIT_PARAMETERS) {
  lappend parameters -parameter $item
}
read_rtl -top $::env(UNIT_TOP) {*}$parameters {*}$::env(UNIT_RTL)

set_register_policy keep
# Equal registers merge on both sides alike, so that copies that one
# side drops pair with the register that they copy
set_design_rules -same_polarity
create_clock -name clk -period $::env(UNIT_PERIOD_PS) [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_dont_touch [get_cells -hierarchical *.u_icg]
if {$::env(UNIT_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(UNIT_CLOCK_GATE) {*}$::env(UNIT_CLOCK_GATE_REGISTERS)
}

synthesize -stages $::env(UNIT_STAGES)
write_netlist $::env(UNIT_OUT)
