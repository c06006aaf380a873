# ----------------------------------------------------------------------
# check_floorplan.tcl - three-lane part against its floorplan and scan plan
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

# Banks stand upright, set 0 flush with the north core edge and set 1 with
# the south edge, one pair to each beam column in beam order from the
# west, with three equal lane regions between the columns. Columns 0 and
# 1 face their pins (the LEF's x = 0 edge) east, columns 2 and 3 west.
proc pins_face_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}

set beams    [expr {[llength [insts_of_master fakeram_256x64]] / 2}]
set lanes    [llength [insts_of_master fakeram7_64x28]]
set site     0.054
for {set beam 0} {$beam < $beams} {incr beam} {
  foreach set {0 1} {
    set inst [one_inst *u_ckpt_b${beam}_s${set}* fakeram_256x64]
    lassign [inst_box $inst] x0 y0 x1 y1
    set name "bank b$beam s$set"
    set bank_box($beam,$set) [list $x0 $y0 $x1 $y1]
    if {$set == 0 && abs($y1 - $core_y1) > $tolerance} {
      fault "$name top at [format %.3f $y1], not on the north core edge"
    }
    if {$set == 1 && abs($y0 - $core_y0) > $tolerance} {
      fault "$name bottom at [format %.3f $y0], not on the south core edge"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fault "$name is turned to [$inst getOrient], not upright"
    }
    if {[pins_face_east $inst] != ($beam < $beams / 2)} {
      fault "$name pins face [expr {[pins_face_east $inst] ? "east" : "west"}] ([$inst getOrient]), away from its lane region"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "$name is not fixed"
    }
    puts "info $name at [format {%.3f %.3f} $x0 $y0] [$inst getOrient], pins [expr {[pins_face_east $inst] ? "east" : "west"}]"
  }
  if {abs([lindex $bank_box($beam,0) 0] - [lindex $bank_box($beam,1) 0]) > $tolerance} {
    fault "banks of beam $beam stand in different columns"
  }
}
if {abs([lindex $bank_box(0,0) 0] - $core_x0) > $tolerance ||
    abs([lindex $bank_box([expr {$beams - 1}],0) 2] - $core_x1) > $tolerance} {
  fault "outer banks are not flush with the west and east core edges"
}
set regions {}
for {set beam 1} {$beam < $beams} {incr beam} {
  set west [lindex $bank_box([expr {$beam - 1}],0) 2]
  set east [lindex $bank_box($beam,0) 0]
  lappend regions [list $west $east]
  if {$east - $west < 0} {
    fault "columns [expr {$beam - 1}] and $beam are out of beam order"
  }
}
set widths [lmap region $regions {expr {[lindex $region 1] - [lindex $region 0]}}]
if {[tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths] > 2 * $site} {
  fault "lane regions differ in width: [join [lmap width $widths {format %.2f $width}] { }] um"
}

# Lane l works in region l (west, centre, east). Its step memory stands
# under the set 0 bank of the column that lane_columns gives, upright with
# that bank's orientation, so that its pins face region l.
if {[dict size $lane_columns] != $lanes || [llength $regions] != $lanes} {
  fault "lane_columns maps [dict size $lane_columns] lanes, the layout has $lanes lanes and [llength $regions] lane regions"
}
dict for {lane column} $lane_columns {
  set step [one_inst *lane*${lane}*u_step* fakeram7_64x28]
  lassign [inst_box $step] x0 y0 x1 y1
  lassign $bank_box($column,0) bx0 by0 bx1 by1
  set name "lane $lane step memory"
  if {abs($x0 - $bx0) > $tolerance || abs($y1 - ($by0 - $step_gap)) > $tolerance} {
    fault "$name at [format {%.3f %.3f} $x0 $y0] is not under the set 0 bank of column $column"
  }
  if {[$step getOrient] ne [[one_inst *u_ckpt_b${column}_s0* fakeram_256x64] getOrient]} {
    fault "$name is turned to [$step getOrient], not as its bank"
  }
  set faced [expr {[pins_face_east $step] ? $column : $column - 1}]
  if {$faced != $lane} {
    fault "$name pins face lane region $faced, not $lane"
  }
  puts "info $name at [format {%.3f %.3f} $x0 $y0] [$step getOrient], column $column"
}

# Placed logic: sample staging at the north centre, beam tree and output
# rounding at the south centre, bus stages at the channel's ends. The
# lanes are placed freely, as at four lanes, and their centres are only
# reported.
proc centre_of {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [insts_named $pattern] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set middle_y [expr {($core_y0 + $core_y1) / 2}]
set third    [expr {($core_x1 - $core_x0) / 3}]
set centre_third [list [expr {$core_x0 + $third}] [expr {$core_x1 - $third}]]
set logic [list \
  u_smp_stage.*  "sample staging"  $centre_third north \
  u_beam_tree.*  "beam tree"       $centre_third south \
  u_out_round.*  "output rounding" $centre_third south \
  u_dlb_stage1.* "west bus stage"  [list $core_x0 [expr {$core_x0 + $dlb_region_width}]] any \
  u_dlb_stage2.* "east bus stage"  [list [expr {$core_x1 - $dlb_region_width}] $core_x1] any]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend logic "g_lane?$lane?.*" "lane $lane" {} any
}
foreach {pattern name region half} $logic {
  set centre [centre_of $pattern]
  if {$centre eq ""} {
    fault "$name has no placed cell"
    continue
  }
  lassign $centre x y
  if {$region eq ""} {
    puts "info $name centred at [format {%.1f %.1f} $x $y]"
    continue
  }
  lassign $region from to
  if {$x < $from || $x > $to || ($half eq "north" && $y < $middle_y) || ($half eq "south" && $y > $middle_y)} {
    fault "$name centred at [format {%.1f %.1f} $x $y], outside [format {%.1f to %.1f} $from $to] um[expr {$half eq "any" ? "" : " in the $half half"}]"
  } else {
    puts "info $name centred at [format {%.1f %.1f} $x $y]"
  }
}
pass "macros checked: banks on their edges and columns, step memories by lane_columns, pins toward their lane regions; staging, beam tree, rounding and bus stages in place"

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
      # The chip's wiring meets a pin at the die's edge, so each shape
      # lies inside the die and reaches the edge
      set edge [dict create west [$box xMin] east [expr {[dbu $die_x1] - [$box xMax]}] \
                            south [$box yMin] north [expr {[dbu $die_y1] - [$box yMax]}]]
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $die_x1] || [$box yMax] > [dbu $die_y1]} {
        fault "port $name reaches outside the die"
        incr misplaced
      } elseif {[dict get $edge $side] != 0} {
        fault "port $name stops [dict get $edge $side] database units short of the $side edge"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "every port on its edge and on M2 to M7"
}

# Along each edge the pins keep release 1.3's order
source [file join [file dirname [file normalize [info script]]] pin_order.tcl]
lassign [read_pin_order $pin_order_table] - - table_sides
set wanted [dict map {side pins} $table_sides {lmap pin $pins {lindex $pin 0}}]
set out_of_order 0
foreach side {west east south north} {
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$box xMin] + [$box xMax]}]
    set y [expr {[$box yMin] + [$box yMax]}]
    set name [$bterm getName]
    if {[expected_side $name] eq $side} {
      lappend pins [list $name [expr {$side in {west east} ? $y : $x}]]
    }
  }
  set order [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
  if {$order ne [dict get $wanted $side]} {
    set index 0
    foreach have $order want [dict get $wanted $side] {
      if {$have ne $want} {
        break
      }
      incr index
    }
    fault "$side pins leave release 1.3's order at place $index ([lindex $order $index], not [lindex [dict get $wanted $side] $index])"
    incr out_of_order
  }
}
if {$out_of_order == 0} {
  pass "pins in release 1.3's order on every edge"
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

# Spare flops of the spare groups stand apart from the chains, inputs tied
set scan_flops {}
foreach inst [insts_of_master SDFH*] {
  if {![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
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
