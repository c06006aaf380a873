# ----------------------------------------------------------------------
# pin_order.tcl - release 1.3's pin order, read from its pin table
# ----------------------------------------------------------------------

# Release 1.3's pins by side, each side in its order along the edge. A
# port that the table or the netlist lacks stops the stage.
proc read_pin_order {path} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set rows {}
  set units ""
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^units (\d+)$} $line - units]} {
      continue
    }
    if {$units eq "" || ![regexp {^(\S+) (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line - name layer x0 y0 x1 y1]} {
      error "flow: unread line in $path: $line"
    }
    lappend rows [list $name [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                              [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
  }
  set width 0.0
  set height 0.0
  foreach row $rows {
    set width  [expr {max($width, [lindex $row 3])}]
    set height [expr {max($height, [lindex $row 4])}]
  }
  foreach side {west east south north} {
    set order($side) {}
  }
  foreach row $rows {
    lassign $row name x0 y0 x1 y1
    if {[[block] findBTerm $name] eq "NULL"} {
      error "flow: $path has pin $name, which the netlist lacks"
    }
    if {$x0 <= 0.0} {
      lappend order(west) [list $name [expr {($y0 + $y1) / 2}]]
    } elseif {$x1 >= $width} {
      lappend order(east) [list $name [expr {($y0 + $y1) / 2}]]
    } elseif {$y0 <= 0.0} {
      lappend order(south) [list $name [expr {($x0 + $x1) / 2}]]
    } else {
      lappend order(north) [list $name [expr {($x0 + $x1) / 2}]]
    }
  }
  set count 0
  foreach side {west east south north} {
    set result($side) [lsort -real -index 1 $order($side)]
    incr count [llength $result($side)]
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr count -1
    }
  }
  if {$count != 0} {
    error "flow: $path and the netlist differ in their signal ports"
  }
  return [list $width $height [array get result]]
}
