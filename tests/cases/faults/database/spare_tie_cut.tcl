# deliberate test bug: a spare gate with one input taken off its tie
read_db $env(SOURCE)
set block [ord::get_db_block]
set inst [$block findInst spare_control_0_nand2_0]
set iterm [$inst findITerm A]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
write_db $env(TARGET)
