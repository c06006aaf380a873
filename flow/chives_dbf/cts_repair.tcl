# ----------------------------------------------------------------------
# cts_repair.tcl - setup and hold repair behind the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_1_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
if {$opt_settings ne ""} {
  set_opt_config {*}$opt_settings
}
# and may have repairs price the power of a test (power_test)
if {$power_test ne ""} {
  set_power_test {*}$power_test
}

repair_timing -setup -setup_margin $setup_margin
# A grade may name delay cells for hold, which are barred elsewhere
if {$hold_cells ne ""} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {$hold_cells ne ""} {
  set_dont_use $hold_cells
}
detailed_placement
check_placement

global_connect
set supply_faults [check_supply_pins]
if {$supply_faults > 0} {
  error "flow: $supply_faults supply pins unconnected"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_stage 5_2_cts
