source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

# A level's own steps on the global placement
set level_place $flow_dir/$design/global_place.tcl
if {[file exists $level_place]} {
  source $level_place
}
source $flow_dir/spares.tcl

# electrical repair
# Long nets of the placement get their buffers before timing is read, or
# unrepaired slews hide the real paths.
estimate_parasitics -placement
repair_design

report_stage 3_global_place
save_stage 3_global_place
