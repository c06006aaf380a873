# ----------------------------------------------------------------------
# check_targets.tcl - outline, bumps, SLVT share and utilization
# ----------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL environment variable $name is not set"
    puts "check_targets: FAIL"
    exit 1
  }
  return $::env($name)
}

set db_path    [setting CHECK_DB]
set bumps_path [setting CHECK_BUMPS]
set sdc_paths  [setting CHECK_SDCS]

set slvt_limit_pct  35.0
set bump_origin     25.0
set bump_pitch      50.0
set bump_pad        20.0
set supply_layer    M9
set tolerance       0.001

set faults 0
proc fault {message} {
  incr ::faults
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}
proc info_line {message} {
  puts "info $message"
}

foreach path [list $db_path $bumps_path {*}$sdc_paths] {
  if {![file readable $path]} {
    fault "$path is missing"
  }
}
if {$faults > 0} {
  puts "check_targets: FAIL ($faults faults)"
  exit 1
}

read_db $db_path
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set width_dbu  [expr {[$die xMax] - [$die xMin]}]
set height_dbu [expr {[$die yMax] - [$die yMin]}]

set tech [[ord::get_db] getTech]
set grid_dbu 1
if {[$tech hasManufacturingGrid]} {
  set grid_dbu [$tech getManufacturingGrid]
}

set outline [format "%.3f x %.3f um" [um $width_dbu] [um $height_dbu]]
set excess_dbu [expr {$width_dbu - 2 * $height_dbu}]
if {abs($excess_dbu) > $grid_dbu} {
  fault "outline $outline: width minus twice the height is [format %.3f [um $excess_dbu]] um, over the [format %.3f [um $grid_dbu]] um grid"
} else {
  pass "outline $outline, 2:1 within the [format %.3f [um $grid_dbu]] um grid, die area [format %.1f [expr {[um $width_dbu] * [um $height_dbu]}]] um2"
}

# ----------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------

# Standard cells are every instance but the macros and the fill and decap
# cells. Taps count. An SLVT cell is one whose master ends in _SL.
set cells      0
set slvt_cells 0
set cell_area  0.0
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}

if {$cells == 0} {
  fault "no standard cells in $db_path"
} else {
  set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
  set share [format "SLVT %d of %d standard cells, %.1f%%" $slvt_cells $cells $slvt_pct]
  if {$slvt_pct > $slvt_limit_pct} {
    fault "$share, over $slvt_limit_pct%"
  } else {
    pass "$share, limit $slvt_limit_pct%"
  }
}

set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
if {$core_area <= 0.0 || $macros == 0} {
  fault "utilization: core area [format %.1f $core_area] um2 with $macros macros"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figure [format "utilization %.1f%% (cells with taps %.0f um2, %d macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macros $macro_area $core_area]
  if {[info exists ::env(CHECK_UTILIZATION_BAND)] && $::env(CHECK_UTILIZATION_BAND) ne ""} {
    lassign $::env(CHECK_UTILIZATION_BAND) low high
    if {$utilization < $low || $utilization > $high} {
      fault "$figure, outside $low to $high%"
    } else {
      pass "$figure, within $low to $high%"
    }
  } else {
    fault "$figure, and no band is set in CHECK_UTILIZATION_BAND"
  }
}

# ----------------------------------------------------------------------
# Bump file
# ----------------------------------------------------------------------

# The generated file holds comments, with the die and one row for each
# bump, and the feed points of each net. Any other line stops the check.
set bumps    {}
set sources  {VDD {} VSS {}}
set file_die {}
set section  ""
set in [open $bumps_path]
set number 0
foreach line [split [read $in] "\n"] {
  incr number
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^#\s+(\d+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+(VDD|VSS)(\s|$)} $text -> i j x y net]} {
    lappend bumps [list $i $j $x $y $net]
    continue
  }
  if {[regexp {^#.*\mDie\s+([\d.]+)\s+x\s+([\d.]+)\s+um} $text -> file_width file_height]} {
    set file_die [list $file_width $file_height]
    continue
  }
  if {[string index $text 0] eq "#"} {
    continue
  }
  if {$text eq {[power]}} {
    continue
  }
  if {[regexp {^sources\.(VDD|VSS)\s*=\s*\[$} $text -> section]} {
    continue
  }
  if {$section ne "" && [regexp {^\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\],?$} $text -> layer x y]} {
    dict lappend sources $section [list $layer $x $y]
    continue
  }
  if {$section ne "" && $text eq "\]"} {
    set section ""
    continue
  }
  fault "$bumps_path:$number: unparsed line '$text'"
}
close $in

set die_width  [um $width_dbu]
set die_height [um $height_dbu]
if {[llength $file_die] != 2} {
  fault "$bumps_path gives no die size"
} elseif {abs([lindex $file_die 0] - $die_width) > $tolerance || abs([lindex $file_die 1] - $die_height) > $tolerance} {
  fault "$bumps_path was made for a die of [join $file_die { x }] um, the layout is $outline"
}

# ----------------------------------------------------------------------
# Bump placement and checkerboard
# ----------------------------------------------------------------------

# Every lattice point whose pad lies wholly inside the die carries a bump,
# VDD where i + j is even
set half_pad [expr {$bump_pad / 2.0}]
set expected [dict create]
for {set i 0} {$bump_origin + $bump_pitch * $i + $half_pad <= $die_width + $tolerance} {incr i} {
  for {set j 0} {$bump_origin + $bump_pitch * $j + $half_pad <= $die_height + $tolerance} {incr j} {
    dict set expected "$i $j" [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
  }
}

set listed [dict create]
set bump_faults 0
foreach bump $bumps {
  lassign $bump i j x y net
  set name "bump ($i, $j)"
  if {[dict exists $listed "$i $j"]} {
    fault "$name is listed twice"
    incr bump_faults
  }
  dict set listed "$i $j" $bump
  set want_x [expr {$bump_origin + $bump_pitch * $i}]
  set want_y [expr {$bump_origin + $bump_pitch * $j}]
  if {abs($x - $want_x) > $tolerance || abs($y - $want_y) > $tolerance} {
    fault "$name at ($x, $y) um, not at ($want_x, $want_y)"
    incr bump_faults
  }
  if {$x - $half_pad < -$tolerance || $y - $half_pad < -$tolerance ||
      $x + $half_pad > $die_width + $tolerance || $y + $half_pad > $die_height + $tolerance} {
    fault "$name pad reaches beyond the die"
    incr bump_faults
  }
  set want_net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
  if {$net ne $want_net} {
    fault "$name is $net, the checkerboard puts $want_net there"
    incr bump_faults
  }
}
dict for {key net} $expected {
  if {![dict exists $listed $key]} {
    fault "bump ([join $key {, }]) fits the die but is not in $bumps_path"
    incr bump_faults
  }
}
if {[llength $bumps] == 0} {
  fault "$bumps_path lists no bumps"
} elseif {$bump_faults == 0} {
  pass "[llength $bumps] bumps at ($bump_origin + ${bump_pitch}i, $bump_origin + ${bump_pitch}j) um, pads inside the die, VDD where i + j is even"
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# Each feed point lies under a pad of its own net and on that net's top
# supply metal, and every bump has at least one
proc supply_boxes {net_name layer_name} {
  set boxes {}
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    return $boxes
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $boxes
}

set fed [dict create]
set feed_faults 0
set feed_count 0
foreach net {VDD VSS} {
  set boxes [supply_boxes $net $supply_layer]
  if {[llength $boxes] == 0} {
    fault "$net has no $supply_layer straps in $db_path"
    incr feed_faults
  }
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    incr feed_count
    if {$layer ne $supply_layer} {
      fault "$net feed point ($x, $y) is on $layer, not $supply_layer"
      incr feed_faults
    }
    set under ""
    foreach bump $bumps {
      lassign $bump i j bump_x bump_y bump_net
      if {abs($x - $bump_x) <= $half_pad + $tolerance && abs($y - $bump_y) <= $half_pad + $tolerance} {
        set under $bump
      }
    }
    if {$under eq ""} {
      fault "$net feed point ($x, $y) lies under no pad"
      incr feed_faults
    } elseif {[lindex $under 4] ne $net} {
      fault "$net feed point ($x, $y) lies under the [lindex $under 4] pad of bump ([lindex $under 0], [lindex $under 1])"
      incr feed_faults
    } else {
      dict incr fed "[lindex $under 0] [lindex $under 1]"
    }
    set on_metal 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - $tolerance && $x <= $x1 + $tolerance && $y >= $y0 - $tolerance && $y <= $y1 + $tolerance} {
        set on_metal 1
        break
      }
    }
    if {!$on_metal} {
      fault "$net feed point ($x, $y) is on no $net $supply_layer strap"
      incr feed_faults
    }
  }
}
foreach bump $bumps {
  lassign $bump i j
  if {![dict exists $fed "$i $j"]} {
    fault "bump ($i, $j) has no feed point"
    incr feed_faults
  }
}
if {$feed_count == 0} {
  fault "$bumps_path gives no feed points"
} elseif {$feed_faults == 0} {
  pass "$feed_count feed points, each on a $supply_layer strap of its own net under its own pad, every bump fed"
}

# ----------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------

# The limit is measured only where an SDC sets it. This script has no such
# measurement, so a limit in any SDC fails here until one is written.
set clock_limits 0
foreach path $sdc_paths {
  set in [open $path]
  set number 0
  foreach line [split [read $in] "\n"] {
    incr number
    set text [string trim $line]
    if {[string index $text 0] eq "#"} {
      continue
    }
    if {[regexp {\mset_max_transition\M} $text] && [regexp {\-clock_path\M} $text]} {
      fault "$path:$number limits the clock-path slew, which this script does not measure"
      incr clock_limits
    }
  }
  close $in
}
if {$clock_limits == 0} {
  info_line "no set_max_transition -clock_path in [llength $sdc_paths] SDC files, clock-pin slew not measured"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$faults > 0} {
  puts "check_targets: FAIL ($faults faults)"
  exit 1
}
puts "check_targets: PASS"
