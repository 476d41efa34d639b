source [file join [file dirname [info script]] common.tcl]

set stage $env(STAGE)
read_libraries
read_db $results/$stage.odb

# Taps, end caps and fillers have no Liberty view and no function, so they
# stay out of the netlist that the equivalence check reads.
set physical {}
foreach master [[ord::get_db_block] getMasters] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $results/$stage.v
puts "$results/$stage.v: [llength $physical] physical cells left out ($physical)"
