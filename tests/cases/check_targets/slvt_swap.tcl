# Every RVT and LVT cell with an SLVT twin swapped to it. Spare cells
# are dont_touch and keep their masters.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped"
