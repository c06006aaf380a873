# ----------------------------------------------------------------------
# floorplan.tcl - outline, macros, pins, taps and bus regions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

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

set bank_width   16.720
set bank_height  42.000
set step_width   14.630
set step_height  6.000
set column_pitch [expr {($core_x1 - $core_x0) / 4.0}]

# Beam b's banks stand in lane column b. Columns 0 and 1 keep the bank at
# their west side with the pins mirrored to the east, columns 2 and 3 the
# mirror image, so every bank faces its own lane logic.
for {set beam 0} {$beam < 4} {incr beam} {
  if {$beam < 2} {
    set bank_x [expr {$core_x0 + $beam * $column_pitch}]
    set north_orient MY
    set south_orient R180
  } else {
    set bank_x [expr {$core_x1 - (3 - $beam) * $column_pitch - $bank_width}]
    set north_orient R0
    set south_orient MX
  }

  set north [one_inst *u_ckpt_b${beam}_s0* fakeram_256x64]
  place_fixed $north $bank_x [expr {$core_y1 - $bank_height}] $north_orient
  align_pins_to_tracks $north down

  set south [one_inst *u_ckpt_b${beam}_s1* fakeram_256x64]
  place_fixed $south $bank_x $core_y0 $south_orient
  align_pins_to_tracks $south up

  # Lane l's step memory stands under the set 0 bank of column l. The gap
  # lets wires reach its top pins past the bank's M4 obstruction.
  set step [one_inst *lane*${beam}*u_step* fakeram7_64x28]
  set north_y [um [[$north getBBox] yMin]]
  place_fixed $step $bank_x [expr {$north_y - $step_gap - $step_height}] $north_orient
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

# Pins stay off the edge stretches that the banks cover
set pin_excludes {}
foreach inst [insts_of_master fakeram_256x64] {
  lassign [inst_box $inst] x0 y0 x1 y1
  set edge [expr {$y1 > $die_height / 2 ? "top" : "bottom"}]
  set from [expr {max(0.0, $x0 - $macro_halo_x)}]
  set to   [expr {min($die_width, $x1 + $macro_halo_x)}]
  lappend pin_excludes -exclude $edge:[format %.3f-%.3f $from $to]
}
foreach edge {left right} {
  lappend pin_excludes -exclude $edge:0-[format %.3f $channel_y0]
  lappend pin_excludes -exclude $edge:[format %.3f $channel_y1]-$die_height
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "flow: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names {dlb_in_*}]  -region left:*
set_io_pin_constraint -pin_names [port_names {dlb_out_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {smp_* ld_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {
  bm_* ring_* tap_* test_mode scan_* core_clk core_rst_n
}] -region bottom:*

# A grade that takes another release's slot reads that release's pin
# shapes from a pin table (scripts/slot_pins.py): every signal port gets
# the same layer and box, and a port that either side lacks stops the stage
proc place_pins_from_table {path} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set units ""
  set placed 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^units (\d+)$} $line - units]} {
      if {$units != [[block] getDbUnitsPerMicron]} {
        error "flow: $path is in $units units a micron, the database in [[block] getDbUnitsPerMicron]"
      }
      continue
    }
    if {$units eq "" || ![regexp {^(\S+) (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line - name layer_name x0 y0 x1 y1]} {
      error "flow: unread line in $path: $line"
    }
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "flow: $path has pin $name, which the netlist lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr placed
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] != 1} {
      error "flow: port [$bterm getName] has [llength [$bterm getBPins]] pins from $path, one expected"
    }
  }
  flow_metric pins_from_table $placed
}

if {$pin_table ne ""} {
  place_pins_from_table $pin_table
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks {*}$pin_excludes
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]
scan_swap

write_stage 2_floorplan
