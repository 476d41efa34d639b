# deliberate test bug: a plain flop that the scan swap would have missed
read_db $env(SOURCE)
set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] extra_flop]
$inst setLocation 81000 140400
$inst setPlacementStatus PLACED
write_db $env(TARGET)
