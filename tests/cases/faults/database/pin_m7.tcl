# deliberate test bug: a box-test pin drawn on M7, above the slice's layers
read_db $env(SOURCE)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {bt_line_valid}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[$block getTech] findLayer M7] {*}$rect
write_db $env(TARGET)
