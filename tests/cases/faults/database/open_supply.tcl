# deliberate test bug: one cell's VDD pin left off the supply net
read_db $env(SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $env(TARGET)
