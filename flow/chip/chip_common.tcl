# ----------------------------------------------------------------------
# chip_common.tcl - shared procs of the chip-level sessions
# ----------------------------------------------------------------------

proc chip_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "chip: environment variable $name is not set"
  }
  return $::env($name)
}

set platform_dir [chip_env PLATFORM_DIR]
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The stream of a slice port, which names its budget in the mode SDC
proc port_group {port} {
  if {![regexp {^(smp|ld|bm|dlb)_} $port -> group]} {
    error "chip: port $port is on no stream"
  }
  return $group
}

# Slice pins on the net of a chip register pin, by port name
proc slice_pins {pin} {
  set found {}
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    set name [get_full_name $other]
    if {[string match u_slice/* $name]} {
      lappend found [string range $name [string length u_slice/] end]
    }
  }
  return $found
}

# The budgets that the mode SDC sets, as {smp 376 ld 470 ...}
proc mode_budgets {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set budgets {}
  foreach {line group value} [regexp -all -inline -line {^set\s+(\w+)_budget\s+(\S+)\s*$} $text] {
    dict set budgets $group $value
  }
  foreach group {smp ld bm dlb} {
    if {![dict exists $budgets $group]} {
      error "chip: $path sets no ${group}_budget"
    }
  }
  return $budgets
}

# Slack of a port pin, which must be constrained
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "chip: [get_full_name $pin] has no $side path (slack $slack)"
  }
  return $slack
}

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

# First value of the rising min or max clock tree path of core_clk in a
# model, which is its latency at zero clock slew
proc clock_tree_path {path side} {
  set in [open $path]
  set text [read $in]
  close $in
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "chip: $path has no core_clk pin"
  }
  set start [string first "timing_type : ${side}_clock_tree_path;" $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> value]} {
    error "chip: $path has no ${side}_clock_tree_path on core_clk"
  }
  return $value
}
