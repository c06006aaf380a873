# ----------------------------------------------------------------------
# spares.tcl - release 1.2 spare groups on the routed release
# ----------------------------------------------------------------------

# Sourced by eco.tcl between the start and the end of the incremental
# global route. Groups take free sites only, so no released cell moves.

source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set spare_vt            L
set spare_grid          {7 3}
set spare_units         [flow_env SPARE_UNITS]
# Control groups are placed for a reach of 19 um, one under the
# specification's 20, so that no rounding of places fails the check
set unit_reach          19.0
set unit_flops          2
set unit_gates          8
set control_groups_max  16
set search_radii        {8.0 16.0 32.0 64.0}

# name master, in packing order: flops, ties, then gates
set group_cells {
  sdfh0   SDFHx1
  sdfh1   SDFHx1
  tielo0  TIELOx1
  tielo1  TIELOx1
  ao22    AO22x1
  aoi22   AOI22x1
  oai22   OAI22x1
  xor2    XOR2x1
  nand2_0 NAND2x1
  nand2_1 NAND2x1
  nor2_0  NOR2x1
  nor2_1  NOR2x1
  and2    AND2x2
  or2     OR2x2
  buf0    BUFx2
  buf1    BUFx2
  inv0    INVx2
  inv1    INVx2
}

# The TAP clears its registers on tap_trst_n, which no scan flop can do
set tap_group_cells [string map {"sdfh1   SDFHx1" "dffasr0 DFFASRHQNx1"} $group_cells]
lappend tap_group_cells tiehi TIEHIx1

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Free intervals per row, in database units, less the bus stage regions
set row_height 0
set rows {}
foreach row [[block] getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  lassign [$row getOrigin] x y
  lappend rows [list $y $x [expr {$x + [$site getWidth] * [$row getSiteCount]}] [$site getWidth] [$row getOrient]]
}

set taken [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# free: y -> list of {x0 x1 site orient}
set free [dict create]
foreach row $rows {
  lassign $row y x0 x1 site orient
  set used {}
  if {[dict exists $taken $y]} {
    set used [lsort -integer -index 0 [dict get $taken $y]]
  }
  set start $x0
  foreach span [concat $used [list [list $x1 $x1]]] {
    lassign $span a b
    set a [expr {max($a, $x0)}]
    if {$a > $start} {
      set end [expr {min($a, $x1)}]
      # Round inwards to the site grid
      set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set end   [expr {$x0 + (($end - $x0) / $site) * $site}]
      if {$end > $start} {
        dict lappend free $y [list $start $end $site $orient]
      }
    }
    set start [expr {max($start, min($b, $x1))}]
  }
}
set free_rows [lsort -integer [dict keys $free]]

# ----------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------

# Nearest free place of a cell to a point: {cost y index x orient}
proc nearest_site {width tx ty radius} {
  global free free_rows row_height
  set best {}
  set best_cost [expr {double($radius) * $radius}]
  foreach y $free_rows {
    set dy [expr {double($y + $row_height / 2 - $ty)}]
    if {$dy * $dy >= $best_cost} {
      continue
    }
    set index 0
    foreach span [dict get $free $y] {
      lassign $span x0 x1 site orient
      if {$x1 - $x0 >= $width} {
        set x [expr {$tx - $width / 2}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        set dx [expr {double($x + $width / 2 - $tx)}]
        set cost [expr {$dx * $dx + $dy * $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $cost $y $index $x $orient]
        }
      }
      incr index
    }
  }
  return $best
}

proc take_site {y index x width} {
  global free
  set spans [dict get $free $y]
  lassign [lindex $spans $index] x0 x1 site orient
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $site $orient]
  }
  if {$x1 > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $x1 $site $orient]
  }
  dict set free $y [lreplace $spans $index $index {*}$pieces]
}

proc spare_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} {
    return reset
  } elseif {[string match SDFH* $master]} {
    return flop
  } elseif {[string match TIE* $master]} {
    return tie
  }
  return gate
}

# A group packed into the free sites nearest its point
proc place_group {name cells tx ty kind target} {
  global spare_vt search_radii groups
  set insts {}
  foreach {cell master_name} $cells {
    set master [find_master ${master_name}_ASAP7_75t_$spare_vt]
    set width [$master getWidth]
    set place {}
    foreach radius $search_radii {
      set place [nearest_site $width $tx $ty [dbu $radius]]
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      error "flow: no free site for spare_${name}_$cell near [um $tx] [um $ty]"
    }
    lassign $place cost y index x orient
    take_site $y $index $x $width
    set inst [odb::dbInst_create [block] $master spare_${name}_$cell]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend insts $inst
    lappend ::spare_points [list {*}[inst_center $inst] [spare_kind $inst]]
  }
  dict set groups $name [list $kind $target $tx $ty $insts]
  return $insts
}

# ----------------------------------------------------------------------
# Grid groups
# ----------------------------------------------------------------------

set groups [dict create]
set spare_points {}
set group_index 0
proc next_group {} {
  global group_index
  set name [format g%02d $group_index]
  incr group_index
  return $name
}

set core [[block] getCoreArea]
lassign $spare_grid columns lines
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set tx [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}]
    set ty [expr {[$core yMin] + ([$core dy] * (2 * $line + 1)) / (2 * $lines)}]
    place_group [next_group] $group_cells $tx $ty grid [format "%d,%d" $column $line]
  }
}

# ----------------------------------------------------------------------
# Control groups
# ----------------------------------------------------------------------

# Units: name, flop kind and the registers that match its patterns
set units {}
set in [open $spare_units]
set entry {}
foreach line [split [read $in] "\n"] {
  set line [regsub {#.*} $line {}]
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\s} $line]} {
    lappend entry {*}$line
  } else {
    if {$entry ne ""} {
      lappend units $entry
    }
    set entry $line
  }
}
lappend units $entry
close $in

set registers {}
foreach unit $units {
  set patterns [lrange $unit 2 end]
  set matched 0
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name] || ![is_register [$inst getMaster]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers [list [lindex $unit 0] [lindex $unit 1] $name {*}[inst_center $inst]]
        incr matched
        break
      }
    }
  }
  if {$matched == 0} {
    error "flow: unit [lindex $unit 0] has no register"
  }
  puts "flow: unit [lindex $unit 0] has $matched registers"
}

# Flops and gates that a register still lacks within the planning reach
proc shortfall {register} {
  global spare_points unit_reach unit_flops unit_gates
  lassign $register unit need name rx ry
  set reach [dbu $unit_reach]
  set flops 0
  set gates 0
  foreach point $spare_points {
    lassign $point x y kind
    if {hypot($x - $rx, $y - $ry) > $reach} {
      continue
    }
    switch $kind {
      reset { incr flops }
      flop  { if {$need ne "reset"} { incr flops } }
      gate  { incr gates }
    }
  }
  return [list [expr {max(0, $unit_flops - $flops)}] [expr {max(0, $unit_gates - $gates)}]]
}

# Registers that still lack flops or gates: {register flops gates}
proc short_registers {} {
  set short {}
  foreach register $::registers {
    lassign [shortfall $register] flops gates
    if {$flops + $gates > 0} {
      lappend short [list {*}$register $flops $gates]
    }
  }
  return $short
}

# Register whose neighbourhood lacks most, counted within 5 um less than
# the reach because a group spans a few microns. With tap set, only the
# reset flops of a TAP group count and only TAP registers are candidates.
proc best_register {short tap} {
  set near [dbu [expr {$::unit_reach - 5.0}]]
  set best {}
  set best_score 0
  foreach candidate $short {
    lassign $candidate unit need name cx cy
    if {$tap && $need ne "reset"} {
      continue
    }
    set score 0
    foreach other $short {
      lassign $other other_unit other_need other_name rx ry flops gates
      if {hypot($cx - $rx, $cy - $ry) > $near} {
        continue
      }
      set gives [expr {$other_need ne "reset" ? 2 : ($tap ? 1 : 0)}]
      incr score [expr {8 * min($flops, $gives) + ($tap ? 0 : min($gates, 14))}]
    }
    if {$score > $best_score} {
      set best_score $score
      set best [list $cx $cy $unit]
    }
  }
  return $best
}

proc place_control_group {tap tx ty unit} {
  global control control_groups_max group_cells tap_group_cells
  if {$control == $control_groups_max} {
    error "flow: more than $control_groups_max control groups needed"
  }
  if {$tap} {
    place_group [next_group] $tap_group_cells $tx $ty tap $unit
  } else {
    place_group [next_group] $group_cells $tx $ty control $unit
  }
  incr control
}

set control 0

# TAP groups until every TAP register has its reset flops
while 1 {
  set best [best_register [short_registers] 1]
  if {$best eq ""} {
    break
  }
  place_control_group 1 {*}$best
}

# One group at the middle register of every other unit
foreach unit $units {
  lassign $unit name need
  if {$need eq "reset"} {
    continue
  }
  set members {}
  foreach register $registers {
    if {[lindex $register 0] eq $name} {
      lappend members $register
    }
  }
  set best_sum {}
  foreach member $members {
    set sum 0.0
    foreach other $members {
      set sum [expr {$sum + hypot([lindex $member 3] - [lindex $other 3], [lindex $member 4] - [lindex $other 4])}]
    }
    if {$best_sum eq "" || $sum < $best_sum} {
      set best_sum $sum
      set middle $member
    }
  }
  place_control_group 0 [lindex $middle 3] [lindex $middle 4] $name
}

# Then groups where registers still lack spares
while 1 {
  set short [short_registers]
  if {[llength $short] == 0} {
    break
  }
  set best [best_register $short 0]
  if {$best eq ""} {
    error "flow: [llength $short] registers lack spares that no group can give"
  }
  place_control_group 0 {*}$best
}

# ----------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------

proc tie_net {name driver pin} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType SIGNAL
  [$driver findITerm $pin] connect $net
  return $net
}

# Set and reset stay high, every other input low. The low inputs are
# ordered by how much nearer the first tie-low cell lies than the second,
# and split in halves between them, so that each drives about 19.
set tie_inputs 0
dict for {group entry} $groups {
  set insts [lindex $entry 4]
  set ties [dict create]
  foreach inst $insts {
    dict set ties [lindex [split [$inst getName] _] end] $inst
  }
  set low0 [dict get $ties tielo0]
  set low1 [dict get $ties tielo1]
  set net0 [tie_net spare_${group}_lo0 $low0 L]
  set net1 [tie_net spare_${group}_lo1 $low1 L]
  set high ""
  if {[dict exists $ties tiehi]} {
    set high [tie_net spare_${group}_hi [dict get $ties tiehi] H]
  }

  set pins {}
  foreach inst $insts {
    if {[spare_kind $inst] eq "tie"} {
      continue
    }
    lassign [inst_center $inst] x y
    lassign [inst_center $low0] x0 y0
    lassign [inst_center $low1] x1 y1
    set bias [expr {hypot($x - $x0, $y - $y0) - hypot($x - $x1, $y - $y1)}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SETN RESETN}} {
        if {$high eq ""} {
          error "flow: group $group has a set or reset pin and no tie-high cell"
        }
        $iterm connect $high
        incr tie_inputs
      } else {
        lappend pins [list $bias $iterm]
      }
    }
  }
  set pins [lsort -real -index 0 $pins]
  set half [expr {([llength $pins] + 1) / 2}]
  foreach item [lrange $pins 0 [expr {$half - 1}]] {
    [lindex $item 1] connect $net0
  }
  foreach item [lrange $pins $half end] {
    [lindex $item 1] connect $net1
  }
  incr tie_inputs [llength $pins]
}

# Nothing may resize, buffer or remove a spare, nor touch its tie wires
dict for {group entry} $groups {
  foreach inst [lindex $entry 4] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
      }
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open [report_file spare_groups.txt] w]
puts $out [format "%-6s %-8s %-14s %9s %9s %6s %s" group kind target x_um y_um cells span_um]
set spare_cells 0
set tie_cells 0
dict for {group entry} $groups {
  lassign $entry kind target tx ty insts
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
    if {[spare_kind $inst] eq "tie"} {
      incr tie_cells
    } else {
      incr spare_cells
    }
  }
  set span [format "%.1fx%.1f" [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
  puts $out [format "%-6s %-8s %-14s %9.2f %9.2f %6d %s" $group $kind $target [um $tx] [um $ty] [llength $insts] $span]
}
close $out

set out [open [report_file spare_cells.txt] w]
puts $out [format "%-24s %-24s %-6s %-8s %9s %9s" cell master group kind x_um y_um]
dict for {group entry} $groups {
  foreach inst [lindex $entry 4] {
    lassign [inst_center $inst] x y
    puts $out [format "%-24s %-24s %-6s %-8s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      $group [lindex $entry 0] [um $x] [um $y]]
  }
}
close $out

flow_metric spare_groups [dict size $groups]
flow_metric spare_control_groups $control
flow_metric spare_cells $spare_cells
flow_metric spare_tie_cells $tie_cells
flow_metric spare_tied_inputs $tie_inputs
puts "flow: [dict size $groups] spare groups ($control beside the control units), $spare_cells spares, $tie_cells ties, $tie_inputs inputs tied"
