# deliberate test bug: dlv_valid moved from beside the return port to the west end of the spine edge
read_db $env(SOURCE)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm dlv_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y [[$bpin getBBox] yMin]
set width [[$bpin getBBox] dx]
set height [[$bpin getBBox] dy]
set x [expr {[[$block getDieArea] xMin] + 2000}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
write_db $env(TARGET)
