# ----------------------------------------------------------------------
# fullscale.tcl - release 1.1 full-scale flags on the routed release
# ----------------------------------------------------------------------

# Sourced by eco.tcl between the start and the end of the incremental
# global route. Released cells are neither moved nor removed.

source [file join [file dirname [info script]] scan.tcl]
source [flow_env FULLSCALE_PATCH]

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc released_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "flow: the release has no cell $name"
  }
  return $inst
}

proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
      }
      return $net
    }
    pin {
      set iterm [[released_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "flow: no net on $name/$pin"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net $name]
    }
  }
  error "flow: reference '$reference' not understood"
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# Port and clock gates behind a clock or scan enable net, through buffers
# only. An inverter or any other cell on the way gives no source.
proc tree_source {net} {
  set gates {}
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend gates [string map {\\ {}} [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# New registers are scan flops of the same drive and threshold
proc scan_master {name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    error "flow: register master $name has no scan twin"
  }
  return [find_master SDFHx${drive}_ASAP7_75t_$vt]
}

set registers [dict create]
foreach register $fullscale_registers {
  lassign $register name master clock gates
  dict set registers $name [list $clock $gates]
}

# Register names keep their brackets escaped, as the netlist reader
# stored the released ones, so that the parasitics and the timer find them
set new_insts {}
foreach cell $fullscale_cells {
  lassign $cell name master pins
  if {[dict exists $registers $name]} {
    set inst [odb::dbInst_create [block] [scan_master $master] [string map {[ \\[ ] \\]} $name]]
  } else {
    set inst [odb::dbInst_create [block] [find_master $master] $name]
  }
  if {$inst eq "NULL"} {
    error "flow: cell $name could not be created"
  }
  foreach {pin reference} [concat {*}$pins] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend new_insts $inst
}

# Changed registers: an OR of the term into the pin, by added gates only
set or_index 0
foreach point $fullscale_or_points {
  lassign $point name pin reference
  set register [released_inst $name]
  set pin_name [expr {$pin eq "data" ? "D" : $pin}]
  set iterm [$register findITerm $pin_name]
  set old_net [$iterm getNet]
  set gate [odb::dbInst_create [block] [find_master OR2x2_ASAP7_75t_R] fullscale_or_$or_index]
  set out_net [odb::dbNet_create [block] fullscale_or_${or_index}_y]
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect [reference_net $reference]
  [$gate findITerm Y] connect $out_net
  $iterm disconnect
  $iterm connect $out_net
  lappend new_insts $gate
  incr or_index
}
flow_metric fullscale_cells [llength $new_insts]

# ----------------------------------------------------------------------
# Placement by drivers and loads
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the released cells on its nets and
# then moves to the mean of all its neighbours, released cells fixed.
# Legalization in eco.tcl then puts it on the nearest free sites.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

proc neighbours {inst is_new} {
  set released {}
  set added {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others [$net getITerms]
    # A wide net pulls only towards its driver
    if {[llength $others] > 16} {
      set driver [net_driver $net]
      set others [expr {$driver eq "" ? {} : [list $driver]}]
    }
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $is_new [$neighbour getName]]} {
        lappend added $neighbour
      } else {
        lappend released [inst_center $neighbour]
      }
    }
  }
  return [list $released $added]
}

proc mean_point {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

set position [dict create]
set links [dict create]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_center [list [dbu [expr {($core_x0 + $core_x1) / 2}]] [dbu [expr {($core_y0 + $core_y1) / 2}]]]
foreach inst $new_insts {
  lassign [neighbours $inst $is_new] released added
  dict set links [$inst getName] [list $released $added]
  if {[llength $released] > 0} {
    dict set position [$inst getName] [mean_point $released]
  } else {
    dict set position [$inst getName] $core_center
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    lassign [dict get $links [$inst getName]] released added
    set points $released
    foreach neighbour $added {
      lappend points [dict get $position [$neighbour getName]]
    }
    if {[llength $points] > 0} {
      dict set position [$inst getName] [mean_point $points]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Clock, scan enable and scan chain of each new register
# ----------------------------------------------------------------------

# Leaves are the nets on the clock pins of released registers, keyed by
# their clock source, and the scan enable leaves are the nets on their SE
# pins. A hop is a released scan flop with the net on its SI.
set clock_leaves {}
set enable_leaves {}
set hops {}
set seen_clock [dict create]
set seen_enable [dict create]
set scan_enable [[block] findNet scan_en]
foreach inst [[block] getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![is_register [$inst getMaster]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && ![dict exists $seen_clock [$clock_net getName]]} {
    dict set seen_clock [$clock_net getName] 1
    set source [tree_source $clock_net]
    set driver [net_driver $clock_net]
    if {$source ne {} && $driver ne ""} {
      lappend clock_leaves [list $clock_net $source [inst_center [$driver getInst]]]
    }
  }
  set se [$inst findITerm SE]
  if {$se eq "NULL"} {
    continue
  }
  set enable_net [$se getNet]
  if {$enable_net ne "NULL" && ![dict exists $seen_enable [$enable_net getName]]} {
    dict set seen_enable [$enable_net getName] 1
    if {[lindex [tree_source $enable_net] 0] eq "scan_en"} {
      set driver [net_driver $enable_net]
      set place [expr {$driver eq "" ? [inst_center $inst] : [inst_center [$driver getInst]]}]
      lappend enable_leaves [list $enable_net $place]
    }
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL"} {
    set root [clock_root [$inst findITerm CLK]]
    lappend hops [list $inst $root [inst_center $inst]]
  }
}
puts "flow: [llength $clock_leaves] clock leaves, [llength $enable_leaves] scan enable leaves, [llength $hops] scan hops"

proc nearest {items place index} {
  set best ""
  set best_distance 0
  foreach item $items {
    set d [distance $place [lindex $item $index]]
    if {$best eq "" || $d < $best_distance} {
      set best $item
      set best_distance $d
    }
  }
  return $best
}

set joined {}
foreach inst $new_insts {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $registers $name]} {
    continue
  }
  lassign [dict get $registers $name] clock gates
  set place [inst_center $inst]

  # The nearest leaf of the same clock and the same clock gates
  set same {}
  foreach leaf $clock_leaves {
    if {[lindex $leaf 1] eq [list $clock $gates]} {
      lappend same $leaf
    }
  }
  set leaf [nearest $same $place 2]
  if {$leaf eq ""} {
    error "flow: no clock leaf of $clock behind gates {$gates} for $name"
  }
  [$inst findITerm CLK] connect [lindex $leaf 0]

  set enable [nearest $enable_leaves $place 1]
  if {$enable eq ""} {
    error "flow: no scan enable leaf for $name"
  }
  [$inst findITerm SE] connect [lindex $enable 0]

  # Into the chain of its clock, ahead of the nearest released flop
  set same {}
  foreach hop $hops {
    if {[lindex $hop 1] eq $clock} {
      lappend same $hop
    }
  }
  set hop [nearest $same $place 2]
  if {$hop eq ""} {
    error "flow: no scan chain of $clock for $name"
  }
  set next [lindex $hop 0]
  set si [$next findITerm SI]
  set chain_net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $chain_net
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create [block] "[string map {[ _ ] _} $name]__scan_qn"]
    [$inst findITerm QN] connect $qn_net
  }
  $si connect $qn_net

  lappend joined [list $name [[lindex $leaf 0] getName] [[lindex $enable 0] getName] [$next getName]]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Chains traced from their scan_in ports to scan_out, through the buffers
# and inverter pairs that repair put on the flops' outputs
proc chain_next {net} {
  set queue [list $net]
  set found {}
  set ends 0
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        incr ends
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] + $ends != 1} {
    error "flow: scan net [[lindex $queue 0] getName] reaches [llength $found] SI pins and $ends scan outputs"
  }
  return [lindex $found 0]
}

set out [open [report_file scan_chains.txt] w]
puts $out [format "%-6s %-9s %s" chain clock length]
for {set chain 0} {$chain <= $::scan_ring_chain} {incr chain} {
  set length 0
  set clock ""
  set inst [chain_next [port_net scan_in\[$chain\]]]
  while {$inst ne ""} {
    incr length
    set root [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      set clock $root
    } elseif {$root ne $clock} {
      error "flow: chain $chain mixes $clock and $root at [$inst getName]"
    }
    if {$length > 100000} {
      error "flow: chain $chain does not end"
    }
    set inst [chain_next [[$inst findITerm QN] getNet]]
  }
  puts $out [format "%-6d %-9s %d" $chain $clock $length]
  flow_metric scan_chain_${chain}_length $length
}
close $out

set out [open [report_file fullscale_joins.txt] w]
puts $out [format "%-56s %-28s %-28s %s" register clock_leaf scan_enable scan_next]
foreach item $joined {
  puts $out [format "%-56s %-28s %-28s %s" {*}[string map {\\ {}} $item]]
}
close $out

set out [open [report_file fullscale_cells.txt] w]
puts $out [format "%-64s %-24s %10s %10s" cell master x_um y_um]
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  puts $out [format "%-64s %-24s %10.3f %10.3f" [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [um $x] [um $y]]
}
close $out
