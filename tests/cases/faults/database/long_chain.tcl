# deliberate test bug: chain 1 hung behind chain 0, which then holds about
# 2,486 flops and ends at scan_out[1]
read_db $env(SOURCE)
set block [ord::get_db_block]
set last [[$block findBTerm {scan_out[0]}] getNet]
[$block findBTerm {scan_out[0]}] disconnect
foreach iterm [[[$block findBTerm {scan_in[1]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $last
  }
}
write_db $env(TARGET)
