# A bus input moved from the west edge to the east edge, on its own track
set pin [lindex [[[block] findBTerm {dlb_in_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
set x1 [[[block] getDieArea] xMax]
odb::dbBox_create $pin $layer [expr {$x1 - $width}] [expr {$y0 - [dbu 0.256]}] $x1 [expr {$y1 - [dbu 0.256]}]
