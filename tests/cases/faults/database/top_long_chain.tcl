# deliberate test bug: the top's chain 33 hung behind its chain 32, which
# then holds about 2,400 flops, twice the slices' longest
read_db $env(SOURCE)
set block [ord::get_db_block]
set last [[$block findBTerm {scan_out[32]}] getNet]
[$block findBTerm {scan_out[32]}] disconnect
foreach iterm [[[$block findBTerm {scan_in[33]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $last
  }
}
write_db $env(TARGET)
