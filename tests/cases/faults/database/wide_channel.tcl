# deliberate test bug: the north-east slice moved 3 um east, which opens the
# channel of its row to 13.248 um
read_db $env(SOURCE)
set block [ord::get_db_block]
set slice [$block findInst u_slice1]
lassign [$slice getLocation] x y
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
$slice setPlacementStatus $status
write_db $env(TARGET)
