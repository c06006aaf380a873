# Two sample inputs on the north edge swap places
set first  [lindex [[[block] findBTerm {smp_data[0]}] getBPins] 0]
set second [lindex [[[block] findBTerm {smp_data[1]}] getBPins] 0]
set box_first  [lindex [$first getBoxes] 0]
set box_second [lindex [$second getBoxes] 0]
set layer [$box_first getTechLayer]
set a [list [$box_first xMin] [$box_first yMin] [$box_first xMax] [$box_first yMax]]
set b [list [$box_second xMin] [$box_second yMin] [$box_second xMax] [$box_second yMax]]
odb::dbBox_destroy $box_first
odb::dbBox_destroy $box_second
odb::dbBox_create $first $layer {*}$b
odb::dbBox_create $second $layer {*}$a
