# ----------------------------------------------------------------------
# flat_timing.tcl - flat port slacks beside the chip session's
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] chip_common.tcl]

set corner      [chip_env CHIP_CORNER]
set layout_db   [chip_env CHIP_LAYOUT_DB]
set spef        [chip_env CHIP_SPEF]
set flat_sdc    [chip_env CHIP_FLAT_SDC]
set drive_sdc   [chip_env CHIP_DRIVE_SDC]
set chip_ports  [chip_env CHIP_PORTS]
set out_dir     [chip_env CHIP_OUT]
file mkdir $out_dir

set_thread_count [chip_env CHIP_THREADS]

# ----------------------------------------------------------------------
# Chip session of the same corner
# ----------------------------------------------------------------------

set in [open $chip_ports]
set lines [split [string trim [read $in]] "\n"]
close $in
if {![regexp {^# corner (\S+) slice_latency (\S+)} [lindex $lines 0] -> chip_corner slice_latency]} {
  error "chip: $chip_ports does not begin with its corner and latency"
}
if {$chip_corner ne $corner} {
  error "chip: $chip_ports is of corner $chip_corner, not $corner"
}
set chip {}
foreach line [lrange $lines 1 end] {
  if {[string match #* $line]} {
    continue
  }
  if {[llength $line] != 16} {
    error "chip: $chip_ports: line not understood: $line"
  }
  lassign $line port direction group budget setup hold chip_setup chip_hold
  dict set chip $port [dict create direction $direction group $group setup $setup hold $hold \
    delays [lrange $line 8 11] slews [lrange $line 12 15]]
}
if {[dict size $chip] == 0} {
  error "chip: $chip_ports holds no port"
}

# ----------------------------------------------------------------------
# Layout of one corner
# ----------------------------------------------------------------------

set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeram7_64x28} {
  read_liberty $lib_dir/$master.lib
}
read_db $layout_db
read_spef $spef

set ::clock_tree_built 1
read_sdc $flat_sdc

# ----------------------------------------------------------------------
# Stream ports
# ----------------------------------------------------------------------

set inputs  {}
set outputs {}
foreach port [get_ports {smp_* ld_* bm_* dlb_*}] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  dict set stream $name group [port_group $name]
  dict set stream $name direction $direction
  if {$direction eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# Each port of the chip netlist takes its own delays and slews, every other
# bit the worst of its stream and direction: the latest and slowest for
# setup, the earliest and fastest for hold
proc worst_of {values worst} {
  if {$worst eq ""} {
    return $values
  }
  lassign $values max_rise max_fall min_rise min_fall
  lassign $worst worst_max_rise worst_max_fall worst_min_rise worst_min_fall
  return [list [expr {max($max_rise, $worst_max_rise)}] [expr {max($max_fall, $worst_max_fall)}] \
               [expr {min($min_rise, $worst_min_rise)}] [expr {min($min_fall, $worst_min_fall)}]]
}

foreach name [dict keys $stream] {
  set key [dict get $stream $name group],[dict get $stream $name direction]
  if {[dict exists $chip $name]} {
    dict set stream $name delays [dict get $chip $name delays]
    dict set stream $name slews  [dict get $chip $name slews]
    continue
  }
  set delays {}
  set slews  {}
  dict for {port entry} $chip {
    if {"[dict get $entry group],[dict get $entry direction]" eq $key} {
      set delays [worst_of [dict get $entry delays] $delays]
      set slews  [worst_of [dict get $entry slews] $slews]
    }
  }
  if {$delays eq ""} {
    error "chip: the chip session has no port of $key for $name"
  }
  dict set stream $name delays $delays
  dict set stream $name slews  $slews
}

proc set_port_values {command key names} {
  foreach name $names {
    lassign [dict get $::stream $name $key] max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    {*}$command -rise -max $max_rise $port
    {*}$command -fall -max $max_fall $port
    {*}$command -rise -min $min_rise $port
    {*}$command -fall -min $min_fall $port
  }
}

set input_names  [lmap port $inputs {get_full_name $port}]
set output_names [lmap port $outputs {get_full_name $port}]

proc port_slacks {} {
  set slacks {}
  foreach name [dict keys $::stream] {
    set port [get_ports $name]
    dict set slacks $name [list [pin_slack $port max] [pin_slack $port min]]
  }
  return $slacks
}

# ----------------------------------------------------------------------
# Chip drive and load
# ----------------------------------------------------------------------

# Each input takes the arrival and slew that the chip register gives the
# slice pin, and each output has the register's data pin as its only load.
# The clock port is left undriven, as in the chip session.
set register_cap [get_property [lindex [get_lib_pins */DFFHQNx1_ASAP7_75t_R/D] 0] capacitance]
set_port_values {set_input_delay -clock core_clk} delays $input_names
set_port_values set_input_transition slews $input_names
set_load $register_cap $outputs
set_port_values {set_output_delay -clock core_clk} delays $output_names

set chip_drive [port_slacks]
set chip_drive_mean [mean_clock_arrival core_clk]

# ----------------------------------------------------------------------
# Block drive and load
# ----------------------------------------------------------------------

# The driving cell replaces the slews above
read_sdc $drive_sdc
set block_drive [port_slacks]
set block_drive_mean [mean_clock_arrival core_clk]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [file join $out_dir flat_$corner.txt] w]
puts $report "== flat session $corner"
puts $report "layout $layout_db"
puts $report "parasitics $spef"
puts $report [format "chip registers at %.1f ps, flat mean clock arrival %.1f ps with the block's drive and %.1f ps with the chip's" \
  $slice_latency $block_drive_mean $chip_drive_mean]
puts $report ""

puts $report "== port slacks $corner"
puts $report [format "%-20s %-4s %8s %8s %8s %8s %8s %8s" Port Dir "Setup" "Chip" "Block" "Hold" "Chip" "Block"]
puts $report [format "%-20s %-4s %8s %8s %8s %8s %8s %8s" "" "" model flat flat model flat flat]
foreach name [lsort [dict keys $chip]] {
  lassign [dict get $block_drive $name] block_setup block_hold
  lassign [dict get $chip_drive $name] chip_setup chip_hold
  puts $report [format "%-20s %-4s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name \
    [string range [dict get $chip $name direction] 0 2] \
    [dict get $chip $name setup] $chip_setup $block_setup \
    [dict get $chip $name hold] $chip_hold $block_hold]
}
puts $report ""

# Worst of every bit, to show what the subset of the chip netlist leaves out
proc worst_port {slacks names index} {
  set worst {}
  foreach name $names {
    set slack [lindex [dict get $slacks $name] $index]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  return $worst
}

puts $report "== stream worst over every bit $corner"
puts $report [format "%-6s %-4s %5s %8s %-18s %8s %8s %-18s %8s" Stream Dir Bits Setup Port Block Hold Port Block]
foreach group {smp ld bm dlb} {
  foreach direction {input output} {
    set names {}
    dict for {name entry} $stream {
      if {[dict get $entry group] eq $group && [dict get $entry direction] eq $direction} {
        lappend names $name
      }
    }
    if {[llength $names] == 0} {
      error "chip: the layout has no $direction port of stream $group"
    }
    lassign [worst_port $chip_drive $names 0] setup setup_port
    lassign [worst_port $chip_drive $names 1] hold hold_port
    lassign [worst_port $block_drive $names 0] block_setup
    lassign [worst_port $block_drive $names 1] block_hold
    puts $report [format "%-6s %-4s %5d %8.1f %-18s %8.1f %8.1f %-18s %8.1f" $group [string range $direction 0 2] \
      [llength $names] $setup $setup_port $block_setup $hold $hold_port $block_hold]
  }
}
close $report
puts "chip: wrote [file join $out_dir flat_$corner.txt] for [dict size $stream] stream ports"
