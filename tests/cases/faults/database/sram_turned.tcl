# deliberate test bug: a data SRAM turned R90, across its pins' direction
read_db $env(SOURCE)
set inst [[ord::get_db_block] findInst {u_bank.g_data[0].u_data.u_macro}]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus $status
write_db $env(TARGET)
