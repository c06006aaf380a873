# ----------------------------------------------------------------------
# check_spares_db.tcl - dont_touch on every spare in the database
# ----------------------------------------------------------------------

# The DEF carries no dont_touch, so the inventory cannot see it. Every
# spare and tie cell, and every signal net on their pins, must hold it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set cells 0
set nets [dict create]
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr cells
  if {![$inst isDoNotTouch]} {
    puts "FAIL cell: $name has no dont_touch"
    incr faults
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
puts "check_spares_db: PASS, $cells spare and tie cells and [dict size $nets] tie nets hold dont_touch"
