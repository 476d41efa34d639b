source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_global_route
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $results/8_detail_route.drc.rpt -verbose 1

# A route left with violations stops the flow here, before extraction
# fails on its shorts.
set report [open $results/8_detail_route.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
  error "$violations router violations left in $results/8_detail_route.drc.rpt"
}

check_antennas -report_file $results/8_detail_route.antenna.rpt

save_stage 8_detail_route
