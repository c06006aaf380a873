# ----------------------------------------------------------------------
# check_spares_db.tcl - dont_touch on every spare in the database
# ----------------------------------------------------------------------

# The DEF carries no dont_touch, so the inventory cannot see it. Every
# spare and tie cell, and every signal net on their pins, must hold it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# After a metal change, the spares that its patch list uses are left out,
# and of their nets only the tie nets count
set used {}
if {[info exists ::env(CHECK_PATCH_LIST)]} {
  set in [open $::env(CHECK_PATCH_LIST)]
  foreach line [split [read $in] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[lindex $words 0] eq "spare"} {
      lappend used [lindex $words 1]
    }
  }
  close $in
  if {[llength $used] == 0} {
    puts "FAIL patch list: $::env(CHECK_PATCH_LIST) names no spare"
    exit 1
  }
  foreach name $used {
    if {[$block findInst $name] eq "NULL"} {
      puts "FAIL patch list: no spare $name in $::env(CHECK_DB)"
      exit 1
    }
  }
}

set cells 0
set nets [dict create]
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set is_used [expr {$name in $used}]
  if {!$is_used} {
    incr cells
  }
  if {!$is_used && ![$inst isDoNotTouch]} {
    puts "FAIL cell: $name has no dont_touch"
    incr faults
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" &&
        (!$is_used || [string match spare_* [$net getName]])} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {![$net isDoNotTouch]} {
    puts "FAIL net: $name on a spare pin has no dont_touch"
    incr faults
  }
}

if {$cells == 0} {
  puts "FAIL cell: no spare cell (spare_*) in $::env(CHECK_DB)"
  incr faults
}
if {$faults > 0} {
  puts "check_spares_db: FAIL, $faults faults"
  exit 1
}
if {[llength $used] > 0} {
  puts "check_spares_db: [llength $used] spares used by the patch list left out"
}
puts "check_spares_db: PASS, $cells spare and tie cells and [dict size $nets] tie nets hold dont_touch"
