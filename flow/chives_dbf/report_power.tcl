# ----------------------------------------------------------------------
# report_power.tcl - power of a saved stage on a simulated workload
# ----------------------------------------------------------------------
# The stage's netlist runs the bench's workload in the simulator, which
# writes the switching activity of every net as SAIF; this script reads
# it at the typical corner, with the stage's wires, and writes the power
# of every instance and the totals by group. The kit's SRAM views carry
# power of their own, which the breakdown replaces with the
# specification's figures.

set flow_corners {tt TT}
source [file join [file dirname [info script]] setup.tcl]

set stage    [flow_env POWER_STAGE]
set activity [flow_env POWER_ACTIVITY]
set prefix   [flow_env POWER_OUT]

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
  extracted { extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules }
  default   { error "flow: POWER_WIRES is placement or extracted" }
}

# One line of '{net} density duty' for each net of the run (transitions
# per ns, share of time at 1), from scripts/saif_activity.py. Every pin of
# the net and the port of the same name take its values; a net that the
# design lacks stops the report.
set_cmd_units -time ns
set in [open $activity]
set annotated 0
while {[gets $in line] >= 0} {
  lassign $line name density duty
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "flow: net $name of $activity is not in the design"
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  incr annotated
}
close $in
puts "flow: activity of $annotated nets from $activity"

# Every leaf instance with a Liberty cell, fill and taps included
set table [open ${prefix}_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $internal $switching $leakage $total] \t]
  incr count
}
close $table
puts "flow: $count instances in ${prefix}_instances.tsv"

report_power -digits 4 > ${prefix}_groups.rpt
