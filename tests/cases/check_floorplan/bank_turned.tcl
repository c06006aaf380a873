# Set 1 bank of beam 2 turned so that its pins face east, away from lane 2
set bank [one_inst *u_ckpt_b2_s1* fakeram_256x64]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setPlacementStatus FIRM
