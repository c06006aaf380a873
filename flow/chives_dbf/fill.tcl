# ----------------------------------------------------------------------
# fill.tcl - filler and decap cells in every row gap
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The hold-repaired routed database, or a later one where FILL_SOURCE
# names it
load_stage [flow_env FILL_SOURCE 6_3_hold] 1

filler_placement $fill_cells
global_connect
check_placement

set supply_faults [check_supply_pins]
if {$supply_faults > 0} {
  error "flow: $supply_faults supply pins unconnected"
}

write_stage 7_1_fill
write_verilog [stage_path 7_1_fill v]
write_verilog -include_pwr_gnd [stage_path 7_1_fill pg.v]
