# Lane 1's step memory under the set 0 bank of column 2
set step [one_inst *lane*1*u_step* fakeram7_64x28]
set bank [one_inst *u_ckpt_b2_s0* fakeram_256x64]
$step setPlacementStatus PLACED
$step setOrient R0
lassign [$step getLocation] x y
$step setLocation [lindex [$bank getLocation] 0] $y
$step setPlacementStatus FIRM
