# Set 0 bank of beam 1 turned so that its pins face west, away from the centre region
set bank [one_inst *u_ckpt_b1_s0* fakeram_256x64]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
