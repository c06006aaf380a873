# ----------------------------------------------------------------------
# global_place.tcl - global placement with scan chains stitched
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage 3_pdn
set sdc_misses [read_sdc_strict [flow_env FLOW_SDC]]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# A grade may steer placement by set_opt_config (opt_settings) and have it
# price the power of a test (power_test); release 1.0 has neither
if {$opt_settings ne ""} {
  set_opt_config {*}$opt_settings
}
if {$power_test ne ""} {
  set_power_test {*}$power_test
}

# ----------------------------------------------------------------------
# First placement and chains
# ----------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed

# Chains follow the first placement, then the cells settle around them
scan_stitch
global_placement -incremental -timing_driven -density $place_density \
  -random_seed $place_seed

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

global_connect
set unconstrained [check_unconstrained [report_file 4_1_unconstrained.txt]]
set macro_faults  [check_macros]
set supply_faults [check_supply_pins]

report_design_area
flow_metric gp_sdc_misses            $sdc_misses
flow_metric gp_unconstrained         $unconstrained
flow_metric gp_macro_faults          $macro_faults
flow_metric gp_supply_faults         $supply_faults

write_stage 4_1_gplace
write_verilog [stage_path 4_1_gplace v]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [report_file 4_1_gplace_setup.rpt]
report_worst_slack -max -digits 1
report_tns -digits 1

set faults [expr {$sdc_misses + $unconstrained + $macro_faults + $supply_faults}]
if {$faults > 0} {
  error "flow: global placement fails $faults checks"
}
