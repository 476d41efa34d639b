# deliberate test bug: a signal wire of the slice drawn on M7
read_db $env(SOURCE)
set block [ord::get_db_block]
set net [[$block findBTerm req_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer M7] ROUTED
$encoder addPoint 80000 20000
$encoder addPoint 80000 40000
$encoder end
write_db $env(TARGET)
