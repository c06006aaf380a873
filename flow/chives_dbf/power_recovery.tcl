# ----------------------------------------------------------------------
# power_recovery.tcl - smaller and slower cells off the critical paths
# ----------------------------------------------------------------------
# A change script for eco.tcl on the routed, hold-repaired database. The
# repair gives the setup slack above recover_setup_margin to power: cells
# on paths with more slack become smaller or take a slower threshold
# flavour, timed on the extracted wires at the slow corner. Cells that are
# kept (spares, clock gates, the tree) stay. Hold is then repaired as in
# the routed hold stage, since a changed cell can move a short path.


if {$opt_settings ne ""} {
  set_opt_config {*}$opt_settings
}
if {$power_test ne ""} {
  set_power_test {*}$power_test
}
report_design_area
repair_timing -recover_power $recover_power_pct -setup_margin $recover_setup_margin
report_design_area
report_worst_slack -max -digits 1

source [file join [file dirname [info script]] hold_repair.tcl]
