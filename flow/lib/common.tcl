# ----------------------------------------------------------------------
# common.tcl - shared procs of the layout flow
# ----------------------------------------------------------------------

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc stage_path {stage ext} {
  return [file join $::build_dir "${stage}.$ext"]
}

proc read_stage {stage} {
  set path [stage_path $stage odb]
  if {![file exists $path]} {
    error "flow: $path is missing, run the stage that writes it first"
  }
  read_db $path
}

proc write_stage {stage} {
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
  puts "flow: wrote [stage_path $stage odb]"
}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Names are matched without the escapes that the netlist gave them
proc insts_named {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Exactly one instance, or the stage stops
proc one_inst {pattern {master *}} {
  set found {}
  foreach inst [insts_named $pattern] {
    if {[string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: [llength $found] instances match $pattern of $master, one expected"
  }
  return [lindex $found 0]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc die_box {} {
  set die [[block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc report_file {name} {
  set dir [file join $::build_dir reports]
  file mkdir $dir
  return [file join $dir $name]
}

proc flow_metric {name value} {
  set path [report_file metrics.tsv]
  set lines {}
  if {[file exists $path]} {
    set in [open $path]
    foreach line [split [string trim [read $in]] "\n"] {
      if {$line ne "" && [lindex [split $line "\t"] 0] ne $name} {
        lappend lines $line
      }
    }
    close $in
  }
  lappend lines "$name\t$value"
  set out [open $path w]
  puts $out [join [lsort $lines] "\n"]
  close $out
  puts "flow: $name = $value"
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Reads an SDC and fails where a query in it matches nothing. Queries
# written with -quiet are left alone.
proc read_sdc_strict {path} {
  set ::sdc_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query __strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [__strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename __strict_$query $query
  }
  if {$failed} {
    error "flow: $path: $message"
  }
  foreach miss $::sdc_misses {
    puts "flow: $path: matches nothing: $miss"
  }
  return [llength $::sdc_misses]
}

proc check_unconstrained {path} {
  check_setup -unconstrained_endpoints -verbose > $path
  set in [open $path]
  set text [read $in]
  close $in
  if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
    return $count
  }
  if {[string trim $text] ne ""} {
    error "flow: $path holds a report that this check cannot read"
  }
  return 0
}

# Every macro is fixed, inside the core, on the grid, in an allowed
# orientation, and clear of every other macro
proc check_macros {} {
  set faults 0
  set core [[block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [insts_of_master fakeram*]
  for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst [lindex $macros $index]
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "flow: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "flow: macro $name leaves the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "flow: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "flow: macro $name is turned to [$inst getOrient]"
      incr faults
    }
    foreach other [lrange $macros [expr {$index + 1}] end] {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "flow: macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

# Every supply pin of every instance is on VDD or VSS
proc check_supply_pins {} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        if {$faults < 20} {
          puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
        incr faults
      }
    }
  }
  return $faults
}
