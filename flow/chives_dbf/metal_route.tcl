# ----------------------------------------------------------------------
# metal_route.tcl - new branches on M2 to M4 with every wire held
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The router moves any net that it may route, so this scratch session
# turns every other net's wiring into special wiring, which it keeps.
# It reads the DEF, since the same edit on a read database crashed.
read_technology
read_def [flow_env METAL_CUT_DEF]

# ----------------------------------------------------------------------
# Route plan
# ----------------------------------------------------------------------

# route NET wire LAYER X0 Y0 X1 Y1 PIN...  a new branch from a kept wire
# route NET new PIN...                     a net routed whole
set plan [dict create]
set in [open [flow_env METAL_PLAN]]
foreach line [split [string trim [read $in]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  lassign $words keyword net kind
  if {$keyword ne "route" || $kind ni {wire new}} {
    error "metal route: unparsed plan line '$line'"
  }
  if {$kind eq "wire"} {
    dict set plan $net [list [lrange $words 3 7] [lrange $words 8 end]]
  } else {
    dict set plan $net [list {} [lrange $words 3 end]]
  }
}
close $in

# ----------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------

# Every shape of NET's wiring but the tap goes to special wiring of HOLDER
proc hold_wire {net holder {tap {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $holder ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } elseif {$tap ne "" && [tap_shape $shape $tap]} {
      set ::tap_box [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc tap_shape {shape tap} {
  lassign $tap layer x0 y0 x1 y1
  return [expr {[[$shape getTechLayer] getName] eq $layer &&
                [$shape xMin] <= $x0 && [$shape yMin] <= $y0 &&
                [$shape xMax] >= $x1 && [$shape yMax] >= $y1}]
}

# A routed net's own released wiring, which stays in the cut DEF, is held
# here as another net's, with the pins that it joins, but for the tap
# wire. That wire becomes a port of the routed net, so the router draws
# the new branch from it to the joining pins without touching the rest.
set held 0
set held_shapes 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $plan [$net getName]]} {
    continue
  }
  incr held_shapes [hold_wire $net $net]
  $net setSpecial
  incr held
}

set tap_boxes [dict create]
dict for {name route} $plan {
  lassign $route tap pins
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "metal route: no net $name"
  }
  set holder NULL
  if {$tap ne ""} {
    set holder [odb::dbNet_create [block] "held_$name"]
    set ::tap_box {}
    incr held_shapes [hold_wire $net $holder $tap]
    $holder setSpecial
    if {$::tap_box eq ""} {
      error "metal route: no wire of $name on [lindex $tap 0] covers the tap [lrange $tap 1 end]"
    }
    dict set tap_boxes $name $::tap_box
    set port [odb::dbBTerm_create $net "tap_$name"]
    $port setIoType INOUT
    set port_pin [odb::dbBPin_create $port]
    odb::dbBox_create $port_pin {*}$::tap_box
    $port_pin setPlacementStatus FIRM
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin ni $pins} {
      $iterm disconnect
      if {$holder ne "NULL"} {
        $iterm connect $holder
      }
    }
  }
  if {[llength [$net getITerms]] != [llength $pins]} {
    error "metal route: $name has [llength [$net getITerms]] of its [llength $pins] planned pins"
  }
}
puts "metal route: $held nets held with $held_shapes shapes, [dict size $plan] nets routed"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M4
global_route -verbose
set drc_report [report_file metal_route_drc.rpt]
detailed_route -output_drc $drc_report \
  -bottom_routing_layer M2 -top_routing_layer M4 \
  -droute_time_limit 600 -verbose 1

# A tap port and the held wiring at its ends are one net in the layout,
# so their meeting is no violation. Every other one stops the stage.
set violations 0
set in [open $drc_report]
set text [read $in]
close $in
foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set nets {}
  foreach source $sources {
    regsub {^net:(held_)?} $source {} source
    lappend nets $source
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] == 1 && [dict exists $tap_boxes $nets]} {
    lassign [dict get $tap_boxes $nets] tap_layer tx0 ty0 tx1 ty1
    set margin 100
    if {[dbu $x1] >= $tx0 - $margin && [dbu $x0] <= $tx1 + $margin &&
        [dbu $y1] >= $ty0 - $margin && [dbu $y0] <= $ty1 + $margin} {
      continue
    }
  }
  puts "metal route: $type ($sources) at $x0 $y0 $x1 $y1 on $layer"
  incr violations
}
set listed [regexp -all {violation type:} $text]
if {$violations > 0} {
  error "metal route: $violations violations left, see $drc_report"
}
puts "metal route: [dict size $plan] nets routed, [expr {$listed - $violations}] listed meetings of a tap and its held wiring"

write_def [flow_env METAL_ROUTED]
