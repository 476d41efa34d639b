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

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
