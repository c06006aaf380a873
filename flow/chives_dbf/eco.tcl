# ----------------------------------------------------------------------
# eco.tcl - change script on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set source_stage [flow_env ECO_SOURCE 6_3_hold]
set target_stage [flow_env ECO_STAGE 8_eco]

load_stage $source_stage 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# The edit script changes cells and connections. Cells that it leaves
# alone are locked so that legalization moves only the new and resized
# ones.
set untouched {}
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend untouched $inst
  }
}
global_route -start_incremental
source [flow_env ECO_SCRIPT]
foreach inst $untouched {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $untouched {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed anew
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
      odb::dbWire_destroy $wire
      break
    }
  }
}
global_route -end_incremental

detailed_route -output_drc [report_file ${target_stage}_route_drc.rpt] \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit
global_connect

write_stage $target_stage
