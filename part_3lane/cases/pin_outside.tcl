# A bus output that reaches one database unit past the east edge
set pin [lindex [[[block] findBTerm {dlb_out_data[9]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 1}] [$box yMin] [expr {[$box xMax] + 1}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape
