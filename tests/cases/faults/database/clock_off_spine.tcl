# deliberate test bug: clk 5 um north of the spine centre line
read_db $env(SOURCE)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set rect [list [$box xMin] [expr {[$box yMin] + 5000}] [$box xMax] [expr {[$box yMax] + 5000}]]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$rect
write_db $env(TARGET)
