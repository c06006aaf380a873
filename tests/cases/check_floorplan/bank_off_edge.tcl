# Set 0 bank of beam 1 lowered by 3 um from the north core edge
set bank [one_inst *u_ckpt_b1_s0* fakeram_256x64]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation $x [expr {$y - [dbu 3.0]}]
$bank setPlacementStatus FIRM
