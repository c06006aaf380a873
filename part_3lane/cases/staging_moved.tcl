# Sample staging moved 60 um east, out of the centre third
foreach inst [insts_named u_smp_stage.*] {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [dbu 60.0]}] $y
}
