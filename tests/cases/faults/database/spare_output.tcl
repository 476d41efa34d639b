# deliberate test bug: an output port that no constraint names
read_db $env(SOURCE)
set block [ord::get_db_block]
set net [[[$block findBTerm inv_busy] getNet] getName]
set bterm [odb::dbBTerm_create [$block findNet $net] spare_out]
$bterm setIoType OUTPUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[$block getTech] findLayer M5] 1000 0 1024 100
$bpin setPlacementStatus PLACED
write_db $env(TARGET)
