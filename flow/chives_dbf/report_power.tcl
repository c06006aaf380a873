# ----------------------------------------------------------------------
# report_power.tcl - power of a saved stage on a simulated workload
# ----------------------------------------------------------------------
# The stage's netlist runs the bench's workload in the simulator, which
# writes the switching activity of every net as SAIF; this script reads
# it at the typical corner, with the stage's wires, and writes the power
# of every instance and the totals by group. The SRAMs count at the
# specification's figures (POWER_MACRO_MW, milliwatts by master) plus the
# switching of the nets that they drive, since the kit's SRAM views carry
# power of their own.

set flow_corners {tt TT}
source [file join [file dirname [info script]] setup.tcl]

set stage    [flow_env POWER_STAGE]
set activity [flow_env POWER_ACTIVITY]
set prefix   [flow_env POWER_OUT]
set macro_mw [flow_env POWER_MACRO_MW]

read_stage $stage
set_wire_values
set propagated [flow_env POWER_PROPAGATED 0]
set ::clock_tree_built $propagated
read_sdc [flow_env POWER_SDC constraints/func.sdc]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
switch [flow_env POWER_WIRES placement] {
  placement { estimate_parasitics -placement }
  extracted { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules }
  default   { error "flow: POWER_WIRES is placement or extracted" }
}

read_saif -scope chives_dbf_tb/dut $activity

# Every leaf instance with a Liberty cell, fill and taps included
set table [open ${prefix}_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $table [join [list [get_full_name $inst] $cell $internal $switching $leakage $total] \t]
  incr count
}
close $table
puts "flow: $count instances in ${prefix}_instances.tsv"

report_power -digits 4 > ${prefix}_groups.rpt
puts "flow: SRAM figures $macro_mw mW"
