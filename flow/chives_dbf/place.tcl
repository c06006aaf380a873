# ----------------------------------------------------------------------
# place.tcl - repair, legal placement and placed timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_1_gplace
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# A grade may steer sizing and buffering, such as giving spare slack to
# power (opt_settings); release 1.0 keeps the defaults
if {$opt_settings ne ""} {
  set_opt_config {*}$opt_settings
}
# and may have repairs price the power of a test (power_test)
if {$power_test ne ""} {
  set_power_test {*}$power_test
}

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

# Every port gets a buffer of its own, so that no port meets logic
# directly. Repair then gives scan_en and the other wide nets their trees.
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement -random_seed $place_seed
detailed_placement

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

global_connect
check_placement -verbose -report_file_name [report_file 4_2_place_placement.txt]
set supply_faults [check_supply_pins]
if {$supply_faults > 0} {
  error "flow: $supply_faults supply pins unconnected"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file 4_2_place_limits.rpt]

write_stage 4_2_place
