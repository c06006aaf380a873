# ----------------------------------------------------------------------
# floorplan.tcl - three-lane part: outline, macros, pins and regions
# ----------------------------------------------------------------------

set flow_block_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow chives_dbf]
source [file join $flow_block_dir setup.tcl]
source [file join $flow_block_dir settings.tcl]

read_technology
read_verilog [flow_env SYNTH_NETLIST]
link_design $design
read_sdc [flow_env FLOW_SDC]
set_wire_values

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set row_height 0.270
set site_width 0.054
set core_x0    [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0    [expr {ceil($core_margin / $row_height) * $row_height}]
set site_count [expr {int(($die_width - 2 * $core_x0) / $site_width)}]
set row_count  [expr {int(($die_height - 2 * $core_y0) / $row_height)}]
set core_x1    [expr {$core_x0 + $site_count * $site_width}]
set core_y1    [expr {$core_y0 + $row_count * $row_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

flow_metric die_width_um  $die_width
flow_metric die_height_um $die_height
flow_metric core_area_um2 [format %.1f [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]

# ----------------------------------------------------------------------
# Checkpoint banks and step memories
# ----------------------------------------------------------------------

# Snap a placed macro down or up so that its M4 pins sit on M4 tracks
proc align_pins_to_tracks {inst direction} {
  set pitch  [dbu 0.048]
  set offset [dbu 0.012]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set error [expr {($pin_y - $offset) % $pitch}]
  if {$error != 0} {
    set shift [expr {$direction eq "down" ? -$error : $pitch - $error}]
    set location [$inst getLocation]
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
  }
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  # The origin moves with the orientation, so place by the box corner
  set box [$inst getBBox]
  set dx [expr {[dbu $x] - [$box xMin]}]
  set dy [expr {[dbu $y] - [$box yMin]}]
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
}

set bank_master [[ord::get_db] findMaster fakeram_256x64]
set step_master [[ord::get_db] findMaster fakeram7_64x28]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set step_height [um [$step_master getHeight]]

# Four beam columns with three equal lane regions between them. The outer
# banks stand flush with the west and east core edges, the inner two on
# the site grid. Columns 0 and 1 face their pins (the LEF's x = 0 edge)
# east, columns 2 and 3 west, so every bank faces a lane region.
set beams        [llength [insts_of_master fakeram_256x64]]
set lanes        [llength [insts_of_master fakeram7_64x28]]
set column_count [expr {$beams / 2}]
set lane_region  [expr {($core_x1 - $core_x0 - $column_count * $bank_width) / ($column_count - 1)}]
for {set beam 0} {$beam < $column_count} {incr beam} {
  set offset [expr {$beam * ($lane_region + $bank_width)}]
  set bank_x [expr {$core_x0 + round($offset / $site_width) * $site_width}]
  if {$beam == $column_count - 1} {
    set bank_x [expr {$core_x1 - $bank_width}]
  }
  if {$beam < $column_count / 2} {
    set orient(north,$beam) MY
    set orient(south,$beam) R180
  } else {
    set orient(north,$beam) R0
    set orient(south,$beam) MX
  }
  set column_x($beam) $bank_x

  set north [one_inst *u_ckpt_b${beam}_s0* fakeram_256x64]
  place_fixed $north $bank_x [expr {$core_y1 - $bank_height}] $orient(north,$beam)
  align_pins_to_tracks $north down
  set north_y($beam) [um [[$north getBBox] yMin]]

  set south [one_inst *u_ckpt_b${beam}_s1* fakeram_256x64]
  place_fixed $south $bank_x $core_y0 $orient(south,$beam)
  align_pins_to_tracks $south up
}
flow_metric lane_region_um [format %.2f $lane_region]

# Three lanes over four columns: a lane is tied to no beam, so each step
# memory stands under the set 0 bank nearest its lane region. The gap lets
# wires reach its top pins past the bank's M4 obstruction.
if {[dict size $lane_columns] != $lanes} {
  error "flow: lane_columns maps [dict size $lane_columns] lanes, the netlist has $lanes"
}
dict for {lane column} $lane_columns {
  set step [one_inst *lane*${lane}*u_step* fakeram7_64x28]
  place_fixed $step $column_x($column) [expr {$north_y($column) - $step_gap - $step_height}] $orient(north,$column)
  align_pins_to_tracks $step down
}

foreach inst [insts_of_master fakeram*] {
  $inst setPlacementStatus FIRM
  set box [inst_box $inst]
  puts [format "flow: %-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] {*}$box]
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Rows are cut a halo away from every macro, wider across the pin edge
# for the pin escapes
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# ----------------------------------------------------------------------
# Bus channel and its two stages
# ----------------------------------------------------------------------

set channel_y0 [expr {$core_y0 + $bank_height + $macro_halo_y}]
set channel_y1 [expr {$core_y1 - $bank_height - $step_gap - $step_height - $macro_halo_y}]
flow_metric channel_height_um [format %.2f [expr {$core_y1 - $core_y0 - 2 * $bank_height}]]

proc placement_region {name x0 x1 y0 y1 patterns} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach pattern $patterns {
    set matched [insts_named $pattern]
    if {[llength $matched] == 0} {
      error "flow: no instance matches $pattern"
    }
    lappend members {*}$matched
  }
  foreach inst $members {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  flow_metric region_${name}_cells [llength $members]
}

# The regions keep other cells out, so each is cut to its stage's size
# at the bus's own edge of the channel
placement_region dlb_west $core_x0 [expr {$core_x0 + $dlb_region_width}] \
  $channel_y0 $channel_y1 u_dlb_stage1*
placement_region dlb_east [expr {$core_x1 - $dlb_region_width}] $core_x1 \
  $channel_y0 $channel_y1 u_dlb_stage2*

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] pin_order.tcl]
lassign [read_pin_order $pin_order_table] old_width old_height old_sides
array set old_side $old_sides

set pin_size(M4) {0.084 0.024}
set pin_size(M5) {0.024 0.084}
set pin_size(M6) {0.070 0.032}
set track_offset(M4) 0.012
set track_offset(M5) 0.012
set track_offset(M6) 0.016
set track_pitch(M4)  0.048
set track_pitch(M5)  0.048
set track_pitch(M6)  0.064

# Centres on every second track of a layer between two coordinates
proc pin_slots {layer from to} {
  set pitch  [expr {2 * $::track_pitch($layer)}]
  set first  [expr {int(ceil(($from - $::track_offset($layer)) / $::track_pitch($layer)))}]
  set slots {}
  for {set at [expr {$::track_offset($layer) + $first * $::track_pitch($layer)}]} {$at <= $to} {set at [expr {$at + $pitch}]} {
    lappend slots [format %.3f $at]
  }
  return $slots
}

proc place_side_pin {side name layer along} {
  lassign $::pin_size($layer) width height
  switch $side {
    west  { set location [list [expr {$width / 2}] $along] }
    east  { set location [list [expr {$::die_width - $width / 2}] $along] }
    south { set location [list $along [expr {$height / 2}]] }
    north { set location [list $along [expr {$::die_height - $height / 2}]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $::pin_size($layer)
}

# West and east: the bus needs 257 pins a side, more than M4 and M6 give
# on every second track in the channel clear of the step memories, so M6
# pins also run over the bank rows (whose obstructions end at M4), evenly
# thinned to the same density on both layers
set m4_slots [pin_slots M4 $channel_y0 $channel_y1]
set north_bank_y0 [expr {$core_y1 - $bank_height}]
foreach side {west east} {
  set count [llength $old_side($side)]
  for {set reach 0.0} {1} {set reach [expr {$reach + 0.128}]} {
    set m6_slots [concat [pin_slots M6 [expr {$channel_y0 - $reach}] $channel_y1] \
                         [pin_slots M6 $north_bank_y0 [expr {$north_bank_y0 + $reach}]]]
    set free [expr {[llength $m4_slots] + [llength $m6_slots]}]
    if {$count <= $bus_pin_density * $free} {
      break
    }
    if {$reach > $bank_height} {
      error "flow: $count pins do not fit on the $side edge"
    }
  }
  set m4_count [expr {int(round($count * [llength $m4_slots] / double($free)))}]
  set chosen {}
  foreach layer {M4 M6} slots [list $m4_slots $m6_slots] take [list $m4_count [expr {$count - $m4_count}]] {
    for {set index 0} {$index < $take} {incr index} {
      set pick [expr {int(($index + 0.5) * [llength $slots] / $take)}]
      lappend chosen [list $layer [lindex $slots $pick]]
    }
  }
  set chosen [lsort -real -index 1 $chosen]
  foreach pin $old_side($side) slot $chosen {
    place_side_pin $side [lindex $pin 0] {*}$slot
  }
  flow_metric pins_${side}_m4 $m4_count
  flow_metric pins_${side}_m6 [expr {$count - $m4_count}]
  flow_metric pins_${side}_m6_reach_um [format %.3f $reach]
  flow_metric pins_${side}_density [format %.3f [expr {$count / double($free)}]]
}

# North and south: pins stay off the bank stretches. Each run of pins
# that stood together in release 1.3 keeps its spacing, centred where it
# stood relative to the die and moved into the nearest free stretch that
# holds it, closing its spacing only where the stretch is short.
proc free_stretches {edge} {
  set stretches {}
  set start 0.0
  set banks {}
  foreach inst [insts_of_master fakeram_256x64] {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {($edge eq "north") == ($y1 > $::die_height / 2)} {
      lappend banks [list [expr {$x0 - $::macro_halo_x}] [expr {$x1 + $::macro_halo_x}]]
    }
  }
  foreach bank [lsort -real -index 0 $banks] {
    lassign $bank from to
    if {$from > $start} {
      lappend stretches [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $::die_width} {
    lappend stretches [list $start $::die_width]
  }
  return $stretches
}

set gap_limit 10.0
set min_step  [expr {2 * $track_pitch(M5)}]
foreach side {south north} {
  set runs {}
  set run {}
  foreach pin $old_side($side) {
    if {[llength $run] > 0 && [lindex $pin 1] - [lindex $run end 1] > $gap_limit} {
      lappend runs $run
      set run {}
    }
    lappend run $pin
  }
  lappend runs $run

  set floor 0.0
  foreach run $runs {
    set first [lindex $run 0 1]
    set span  [expr {[lindex $run end 1] - $first}]
    set need  [expr {([llength $run] - 1) * $min_step}]
    set centre [expr {($first + $span / 2) * $die_width / $old_width}]
    set best ""
    foreach stretch [free_stretches $side] {
      lassign $stretch from to
      set from [expr {max($from, $floor)}]
      if {$to - $from < $need + 2 * $min_step} {
        continue
      }
      set distance [expr {$centre < $from ? $from - $centre : ($centre > $to ? $centre - $to : 0.0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $from $to]
      }
    }
    if {$best eq ""} {
      error "flow: [llength $run] pins from [lindex $run 0 0] find no free stretch on the $side edge"
    }
    lassign $best - from to
    set from   [expr {$from + $min_step}]
    set to     [expr {$to - $min_step}]
    set scale  [expr {$span > 0.0 ? min(1.0, ($to - $from) / $span) : 1.0}]
    set length [expr {max($span * $scale, $need)}]
    set start  [expr {min(max($centre - $length / 2, $from), $to - $length)}]
    # Track positions in order, at least two tracks apart, pushed forward
    # and then back inside the stretch
    set places {}
    set last -1.0
    foreach pin $run {
      set along [expr {$start + ([lindex $pin 1] - $first) * $scale}]
      set track [expr {round(($along - $track_offset(M5)) / $track_pitch(M5))}]
      set along [expr {max($track_offset(M5) + $track * $track_pitch(M5), $last + $min_step)}]
      lappend places $along
      set last $along
    }
    set limit [expr {$track_offset(M5) + floor(($to - $track_offset(M5)) / $track_pitch(M5)) * $track_pitch(M5)}]
    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
      set along [expr {min([lindex $places $index], $limit)}]
      lset places $index $along
      set limit [expr {$along - $min_step}]
    }
    if {[lindex $places 0] < $from} {
      error "flow: [llength $run] pins from [lindex $run 0 0] do not fit their stretch on the $side edge"
    }
    foreach pin $run along $places {
      place_side_pin $side [lindex $pin 0] M5 [format %.3f $along]
    }
    set last [lindex $places end]
    set floor [expr {$last + $min_step}]
  }
  flow_metric pins_${side}_runs [llength $runs]
}

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] != 1} {
    error "flow: port [$bterm getName] has [llength [$bterm getBPins]] pins"
  }
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source [file join $flow_block_dir scan.tcl]
scan_swap

write_stage 2_floorplan
