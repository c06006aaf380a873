# ----------------------------------------------------------------------
# metal_patch.tcl - patch list connections on the filled database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage start
set patch_list [flow_env PATCH_LIST]

# ----------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------

set spares {}
set moves  {}
set in [open $patch_list]
set number 0
foreach line [split [read $in] "\n"] {
  incr number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare {
      set pins {}
      foreach word [lrange $words 2 end] {
        if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} {
          error "metal patch: $patch_list:$number: '$word' is not PIN=NET"
        }
        lappend pins $pin $net
      }
      if {[llength $pins] == 0} {
        error "metal patch: $patch_list:$number: spare without pins"
      }
      lappend spares [list [lindex $words 1] $pins]
    }
    move {
      if {[llength $words] != 5} {
        error "metal patch: $patch_list:$number: move needs INSTANCE PIN OLD NEW"
      }
      lappend moves [lrange $words 1 end]
    }
    tap {
      if {[llength $words] != 5} {
        error "metal patch: $patch_list:$number: tap needs NET LAYER X Y"
      }
    }
    default {
      error "metal patch: $patch_list:$number: unknown line '[lindex $words 0]'"
    }
  }
}
close $in

# ----------------------------------------------------------------------
# Cells before the edit
# ----------------------------------------------------------------------

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    puts "metal patch: new net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal patch: $inst_name has no pin $pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# A used spare's inputs leave its tie nets, which carry dont_touch like
# the spare, so both marks are cleared before the edit
set tie_nets [dict create]
set pin_moves {}
foreach spare $spares {
  lassign $spare name pins
  if {![string match spare_* $name]} {
    error "metal patch: $name is not a spare cell"
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal patch: no spare $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "metal patch: $name [[$iterm getMTerm] getName] already drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
      error "metal patch: $name [[$iterm getMTerm] getName] is not on a tie net, the spare is not free"
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [find_iterm $name $pin]
    set tie [$iterm getNet]
    set old ""
    if {$tie ne "NULL"} {
      set old [$tie getName]
      dict set tie_nets $old $tie
      $tie setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect [find_net $net_name]
    lappend pin_moves [list $iterm $old $net_name]
    puts "metal patch: $name $pin -> $net_name"
  }
}

# ----------------------------------------------------------------------
# Released pins
# ----------------------------------------------------------------------

foreach move $moves {
  lassign $move inst_name pin old new
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    error "metal patch: $inst_name $pin is not on $old"
  }
  if {[$net isDoNotTouch]} {
    error "metal patch: $old carries dont_touch"
  }
  $iterm disconnect
  $iterm connect [find_net $new]
  lappend pin_moves [list $iterm $old $new]
  puts "metal patch: $inst_name $pin $old -> $new"
}

dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# No cell is created, removed, resized, moved or turned
set faults 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    puts "metal patch: new cell $name"
    incr faults
  } elseif {[dict get $before $name] ne $now} {
    puts "metal patch: $name changed from [dict get $before $name] to $now"
    incr faults
  }
}
if {[llength [[block] getInsts]] != [dict size $before]} {
  puts "metal patch: [dict size $before] cells before, [llength [[block] getInsts]] after"
  incr faults
}

# Every net of the patch has one driver
foreach spare $spares {
  foreach {pin net_name} [lindex $spare 1] {
    set net [[block] findNet $net_name]
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers + [llength [$net getBTerms]] != 1} {
      puts "metal patch: net $net_name has $drivers drivers"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "metal patch: $faults faults"
}

# ----------------------------------------------------------------------
# Pins of the changed nets
# ----------------------------------------------------------------------

# The wiring stage cuts the branches to the pins that leave a net and
# routes those to the pins that join one, so it needs every pin's box
proc pin_line {kind net iterm} {
  set box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  return [format "%-6s %-24s %-36s %-4s %-4s %d %d %d %d" $kind $net [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set changed [dict create]
set lines {}
foreach move $pin_moves {
  lassign $move iterm old new
  if {$old ne ""} {
    dict set changed $old 1
    lappend lines [pin_line leave $old $iterm]
  }
  dict set changed $new 1
  lappend lines [pin_line join $new $iterm]
}
foreach name [lsort [dict keys $changed]] {
  set net [[block] findNet $name]
  foreach iterm [$net getITerms] {
    lappend lines [pin_line pin $name $iterm]
  }
  if {[llength [$net getBTerms]] > 0} {
    error "metal patch: net $name reaches a port, which the wiring stage does not handle"
  }
}
set out [open [report_file patch_pins.txt] w]
puts $out [join $lines "\n"]
close $out

puts "metal patch: [llength $spares] spares, [llength $moves] released pins moved, [dict size $tie_nets] tie nets lose pins"
write_stage 6_1_patch
