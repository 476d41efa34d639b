# deliberate test bug: slice 2 left R0, so its box-test edge faces the spine
read_db $env(SOURCE)
set inst [[ord::get_db_block] findInst u_slice2]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus $status
write_db $env(TARGET)
