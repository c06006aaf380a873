# ----------------------------------------------------------------------
# check_floorplan.tcl - placed design against the floorplan and scan plan
# ----------------------------------------------------------------------

set flow_block_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow chives_dbf]
source [file join $flow_block_dir setup.tcl]
source [file join $flow_block_dir settings.tcl]
source [file join $flow_block_dir scan.tcl]

read_db [flow_env CHECK_ODB]

set faults 0
proc fault {message} {
  incr ::faults
  if {$::faults <= 200} {
    puts "FAIL $message"
  }
}
proc pass {message} {
  puts "pass $message"
}

set die  [die_box]
set core [core_box]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set tolerance 0.05

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($ratio - 2.0) > 0.005} {
  fault "outline is [format %.3f $ratio]:1, not 2:1"
} else {
  pass "outline [format "%.1f x %.1f" $die_x1 $die_y1] um, 2:1"
}

set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[flow_env CHECK_LEGAL 1]} {
  lassign $utilization_band low high
} else {
  lassign $placed_band low high
}
if {$utilization < $low || $utilization > $high} {
  fault "utilization [format %.1f $utilization]% outside $low to $high%"
} else {
  pass "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area], macros [format %.0f $macro_area], core [format %.0f $core_area] um2)"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set column_pitch [expr {($core_x1 - $core_x0) / 4.0}]

proc pins_face_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}

for {set beam 0} {$beam < 4} {incr beam} {
  set west_half [expr {$beam < 2}]
  foreach set {0 1} {
    set inst [one_inst *u_ckpt_b${beam}_s${set}* fakeram_256x64]
    lassign [inst_box $inst] x0 y0 x1 y1
    set name "bank b$beam s$set"
    if {$set == 0 && abs($y1 - $core_y1) > $tolerance} {
      fault "$name top at [format %.3f $y1], not on the north core edge"
    }
    if {$set == 1 && abs($y0 - $core_y0) > $tolerance} {
      fault "$name bottom at [format %.3f $y0], not on the south core edge"
    }
    set column [expr {int(($x0 + $x1) / 2.0 - $core_x0) / int($column_pitch)}]
    if {$column != $beam} {
      fault "$name stands in column $column, not $beam"
    }
    if {[pins_face_east $inst] != $west_half} {
      fault "$name pins face away from lane $beam ([$inst getOrient])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "$name is not fixed"
    }
  }

  set step [one_inst *lane*${beam}*u_step* fakeram7_64x28]
  lassign [inst_box $step] x0 y0 x1 y1
  set column [expr {int(($x0 + $x1) / 2.0 - $core_x0) / int($column_pitch)}]
  if {$column != $beam} {
    fault "lane $beam step memory stands in column $column"
  }
  if {[pins_face_east $step] != $west_half} {
    fault "lane $beam step memory pins face away from its lane"
  }
}
pass "macros checked: banks on their edges and columns, pins toward their lanes"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

proc in_keep_out {box macro} {
  lassign $box x0 y0 x1 y1
  lassign [inst_box $macro] mx0 my0 mx1 my1
  set margin $::tolerance
  return [expr {$x1 > $mx0 - $::macro_halo_x + $margin && $x0 < $mx1 + $::macro_halo_x - $margin &&
                $y1 > $my0 - $::macro_halo_y + $margin && $y0 < $my1 + $::macro_halo_y - $margin}]
}

# Rows carry the keep-out for every stage. Cells are held to it once
# they are legal, since global placement leaves them overlapping.
set macros [insts_of_master fakeram*]
set intruders 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach macro $macros {
    if {[in_keep_out $row_box $macro]} {
      incr intruders
      fault "row [$row getName] runs into the keep-out of [$macro getName]"
    }
  }
}
if {[flow_env CHECK_LEGAL 1]} {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach macro $macros {
      if {[in_keep_out [inst_box $inst] $macro]} {
        incr intruders
        fault "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs of [format %.1f $macro_halo_x] x [format %.1f $macro_halo_y] um clear of rows[expr {[flow_env CHECK_LEGAL 1] ? { and cells} : {}}]"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc expected_side {name} {
  foreach {pattern side} {
    dlb_in_*  west
    dlb_out_* east
    smp_*     north
    ld_*      north
  } {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return south
}

set allowed_pin_layers {M2 M3 M4 M5 M6 M7}
set misplaced 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fault "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distances [list \
        west  [expr {$x - $die_x0}] east  [expr {$die_x1 - $x}] \
        south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      if {$side ne [expected_side $name]} {
        fault "port $name is on the $side edge, not [expected_side $name]"
        incr misplaced
      }
      if {$layer ni $allowed_pin_layers} {
        fault "port $name is on $layer"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "every port on its edge and on M2 to M7"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

if {$signal_layers ne "M2-M7"} {
  fault "signal layers are $signal_layers, not M2-M7"
}
# Signal wires, where the stage has them, are read from its DEF
set def_path [file rootname [flow_env CHECK_ODB]].def
if {![file exists $def_path]} {
  fault "$def_path is missing"
  set high_wires 0
} else {
  set in [open $def_path]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set end   [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    fault "$def_path has no NETS section"
  }
  set high_wires [regexp -all {\m(M8|M9|VIA78|VIA89)\M} [string range $text $start $end]]
  unset text
}
if {$high_wires > 0} {
  fault "$high_wires signal wires on M8 or M9"
} else {
  pass "signals on $signal_layers, M8 and M9 supply only"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Loads of a net, looked up through buffers and inverters that repair added
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

proc net_source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops [insts_of_master SDFH*]
set on_chain [dict create]
set lengths {}
set chain_count [expr {$scan_core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want [expr {$chain == $scan_ring_chain ? $scan_ring_clock : $scan_core_clock}]
  set net [[[block] findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          fault "chain $chain forks at [$last getName]"
        }
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    set name [$next getName]
    if {[dict exists $on_chain $name]} {
      fault "chain $chain meets [$next getName] a second time"
      break
    }
    dict set on_chain $name $chain
    set clock [clock_root [$next findITerm CLK]]
    if {$clock ne $want} {
      fault "chain $chain holds [$next getName] clocked by $clock"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [is_sync_first_stage $last [clock_root [$last findITerm CLK]]]} {
    fault "chain $chain ends on a synchronizer's first stage, [$last getName]"
  }
  lappend lengths $length
}

foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    fault "scan flop [$inst getName] is on no chain"
  }
  set se_net [[$inst findITerm SE] getNet]
  if {$se_net eq "NULL" || [net_source_port $se_net] ne "scan_en"} {
    fault "scan flop [$inst getName] SE is not driven from scan_en"
  }
}

set core_lengths [lrange $lengths 0 [expr {$scan_core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} {
  fault "core chains differ by $spread flops"
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[is_register $master] && ![string match SDFH* [$master getName]]} {
    set clock [clock_root [$inst findITerm CLK]]
    set async [expr {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"}]
    if {$clock ne "tap_tck" && !$async} {
      fault "register [$inst getName] on $clock is not a scan flop"
    }
  }
}
pass "chains [join $lengths { }] over [llength $scan_flops] scan flops"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$faults > 0} {
  puts "check_floorplan: FAIL ($faults faults)"
  exit 1
}
puts "check_floorplan: PASS"
