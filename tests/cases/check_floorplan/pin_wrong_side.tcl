# A bus input moved to the north edge
set pin [lindex [[[block] findBTerm {dlb_in_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [dbu 120.0]
set y [expr {[[[block] getDieArea] yMax] - [dbu 0.1]}]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] $x $y [expr {$x + [dbu 0.024]}] [expr {$y + [dbu 0.1]}]
