# ----------------------------------------------------------------------
# chip_timing.tcl - slice model timed between chip registers
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] chip_common.tcl]

set corner     [chip_env CHIP_CORNER]
set slice_lef  [chip_env CHIP_SLICE_LEF]
set slice_lib  [chip_env CHIP_SLICE_LIB]
set netlist    [chip_env CHIP_NETLIST]
set chip_sdc   [chip_env CHIP_SDC]
set mode_sdc   [chip_env CHIP_MODE_SDC]
set period     [chip_env CHIP_PERIOD]
set out_dir    [chip_env CHIP_OUT]
file mkdir $out_dir

if {![string is double -strict $period] || $period <= 0} {
  error "chip: CHIP_PERIOD $period is not a period in ps"
}

set_thread_count [chip_env CHIP_THREADS]

# ----------------------------------------------------------------------
# Kit cells and the slice views of one corner
# ----------------------------------------------------------------------

set tag [string toupper $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $slice_lef
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
read_liberty $slice_lib

# One model in the session, and the one of this corner
set models [get_lib_cells -quiet */chives_dbf]
if {[llength $models] != 1} {
  error "chip: [llength $models] models of chives_dbf are loaded, one expected"
}
set model_library [get_name [get_property [lindex $models 0] library]]
if {$model_library ne "chives_dbf_$corner"} {
  error "chip: the model is of library $model_library, not chives_dbf_$corner"
}

read_verilog $netlist
link_design chip_top

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The chip registers are clocked midway between the model's shortest and
# longest tree path, read at zero clock slew, which is what the chip's
# ideal clock port gives the slice
set tree_min      [clock_tree_path $slice_lib min]
set tree_max      [clock_tree_path $slice_lib max]
set slice_latency [expr {($tree_min + $tree_max) / 2.0}]

read_sdc $chip_sdc
set budgets [mode_budgets $mode_sdc]

# ----------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------

set ports {}
foreach register [lsort [lmap cell [get_cells *_reg] {get_full_name $cell}]] {
  set driven [slice_pins [get_pins $register/QN]]
  set read   [slice_pins [get_pins $register/D]]
  if {[llength $driven] == 1 && [llength $read] == 0} {
    lappend ports [list [lindex $driven 0] input $register]
  } elseif {[llength $read] == 1 && [llength $driven] == 0} {
    lappend ports [list [lindex $read 0] output $register]
  } else {
    error "chip: register $register is on [llength $driven] driven and [llength $read] read slice pins"
  }
}
if {[llength $ports] == 0} {
  error "chip: no chip register reaches the slice"
}

set table [open [file join $out_dir chip_$corner.ports] w]
puts $table "# corner $corner slice_latency [format %.2f $slice_latency] tree_min $tree_min tree_max $tree_max"
puts $table "# port direction group budget setup_slack hold_slack chip_setup chip_hold max_rise max_fall min_rise min_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall"

set report [open [file join $out_dir chip_$corner.txt] w]
puts $report "== chip session $corner"
puts $report "model library $model_library"
puts $report "core_clk period $period ps"
puts $report "slice clock tree path at zero slew: min $tree_min ps, max $tree_max ps, chip registers at [format %.1f $slice_latency] ps"
puts $report ""
puts $report [format "%-20s %-6s %8s %8s %8s %9s %8s %9s" \
  Port Dir Budget Chip Setup "At budget" Hold "At budget"]

foreach entry $ports {
  lassign $entry port direction register
  set pin   [get_pins u_slice/$port]
  set group [port_group $port]
  set budget [dict get $budgets $group]
  set setup [pin_slack $pin max]
  set hold  [pin_slack $pin min]
  dict set propagated $port [list $setup $hold]

  # An input takes its arrival and slew at the slice pin as the flat input
  # delay and transition. An output takes the chip register's required
  # time, turned into an output delay on the ideal capture edge. The slacks
  # at the budget put the chip side at its full budget from slice_latency,
  # with a hold budget of zero.
  if {$direction eq "input"} {
    set values [lmap name {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      get_property $pin $name
    }]
    lassign $values max_rise max_fall min_rise min_fall
    set slews [lmap name {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      get_property $pin $name
    }]
    set chip_setup [expr {max($max_rise, $max_fall) - $slice_latency}]
    set chip_hold  [expr {min($min_rise, $min_fall) - $slice_latency}]
    lassign [lmap name {required_max_rise required_max_fall required_min_rise required_min_fall} {
      get_property $pin $name
    }] required_max_rise required_max_fall required_min_rise required_min_fall
    set setup_budget [expr {min($required_max_rise, $required_max_fall) - ($slice_latency + $budget)}]
    set hold_budget  [expr {$slice_latency - max($required_min_rise, $required_min_fall)}]
  } else {
    set data [get_pins $register/D]
    set values [lmap name {required_max_rise required_max_fall required_min_rise required_min_fall} {
      get_property $data $name
    }]
    lassign $values required_max_rise required_max_fall required_min_rise required_min_fall
    set max_rise [expr {$period - $setup_margin - $required_max_rise}]
    set max_fall [expr {$period - $setup_margin - $required_max_fall}]
    set min_rise [expr {$hold_margin - $required_min_rise}]
    set min_fall [expr {$hold_margin - $required_min_fall}]
    set slews {0 0 0 0}
    set chip_setup [expr {max($max_rise, $max_fall) + $slice_latency}]
    set chip_hold  [expr {-min($min_rise, $min_fall) - $slice_latency}]
    lassign [lmap name {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      get_property $pin $name
    }] arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
    set setup_budget [expr {$period + $slice_latency - $setup_margin - $budget - max($arrival_max_rise, $arrival_max_fall)}]
    set hold_budget  [expr {min($arrival_min_rise, $arrival_min_fall) - ($slice_latency + $hold_margin)}]
  }

  puts $table [join [list $port $direction $group $budget \
    {*}[lmap value [list $setup $hold $chip_setup $chip_hold $max_rise $max_fall $min_rise $min_fall {*}$slews] {
      format %.2f $value
    }]] " "]
  puts $report [format "%-20s %-6s %8.0f %8.1f %8.1f %9.1f %8.1f %9.1f" \
    $port [string range $direction 0 2] $budget $chip_setup $setup $setup_budget $hold $hold_budget]
}
close $table

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

puts $report ""
puts $report "== worst port paths $corner"
close $report
report_checks -path_delay max -format full_clock_expanded \
  -fields {slew capacitance} -digits 2 >> [file join $out_dir chip_$corner.txt]
report_checks -path_delay min -format full_clock_expanded \
  -fields {slew capacitance} -digits 2 >> [file join $out_dir chip_$corner.txt]

# ----------------------------------------------------------------------
# Ideal clock
# ----------------------------------------------------------------------

# With an ideal clock the timer takes the model's tree path off each arc,
# the shortest at a capture and the longest at a launch, and clocks the
# chip registers at zero. The section shows what that gains over the
# balanced clock above.
unset_propagated_clock [get_clocks core_clk]
set_clock_latency 0 [get_pins *_reg/CLK]

set report [open [file join $out_dir chip_$corner.txt] a]
puts $report ""
puts $report "== ideal clock $corner"
puts $report [format "%-20s %-6s %8s %8s %8s %8s" Port Dir Setup Change Hold Change]
foreach entry $ports {
  lassign $entry port direction register
  set pin [get_pins u_slice/$port]
  lassign [dict get $propagated $port] setup hold
  set ideal_setup [pin_slack $pin max]
  set ideal_hold  [pin_slack $pin min]
  puts $report [format "%-20s %-6s %8.1f %8.1f %8.1f %8.1f" $port [string range $direction 0 2] \
    $ideal_setup [expr {$ideal_setup - $setup}] $ideal_hold [expr {$ideal_hold - $hold}]]
}
close $report

puts "chip: wrote [file join $out_dir chip_$corner.txt] with [llength $ports] port paths"
