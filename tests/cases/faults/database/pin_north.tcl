# deliberate test bug: req_valid moved from the spine edge to the north edge
read_db $env(SOURCE)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [[$bpin getBBox] xMin]
set width [[$bpin getBBox] dx]
set height [[$bpin getBBox] dy]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
write_db $env(TARGET)
