source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set stage $env(STAGE)
set corner $env(CORNER)
set timing_views 1
read_libraries $corner
read_db $results/$stage.odb
read_constraints
set views $build/$design/views
file mkdir $views

# parasitics
# A routed stage is timed on its own extracted wires. The kit's rules hold
# one RC model, so the SPEF of every corner carries the same values.
if {$stage in {8_detail_route 9_eco final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract and netlist
# Taps and fillers have no function and no Liberty view, so they stay out
# of the netlist.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  set physical {}
  foreach master [[ord::get_db_block] getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
}
