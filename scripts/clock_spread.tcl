source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# a level's own clock spread: the late arrival at every flop and SRAM clock
# pin of its final layout, on the flow's extraction, one corner a session
read_libraries $env(CORNER)
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/9_eco.spef

set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach pin [get_pins -hierarchical */clk] {
  lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {![llength $sinks]} {
  error "no clock sinks in $design"
}
set sinks [lsort -real -index 0 $sinks]
puts [format "%s %s: spread %.1f ps over %d sinks, late arrivals %.1f to %.1f ps" $design $env(CORNER) \
  [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}] [llength $sinks] [lindex $sinks 0 0] [lindex $sinks end 0]]
foreach sink [lrange $sinks end-4 end] {
  puts [format "  latest   %6.1f  %s" {*}$sink]
}
foreach sink [lrange $sinks 0 4] {
  puts [format "  earliest %6.1f  %s" {*}$sink]
}
foreach sink $sinks {
  if {[string match */clk [lindex $sink 1]]} {
    puts [format "  SRAM     %6.1f  %s" {*}$sink]
  }
}
