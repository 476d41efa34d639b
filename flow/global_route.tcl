source [file join [file dirname [info script]] common.tcl]

# slow and fast corners
# Hold is repaired at both, because the SRAM views are typical only and
# their hold needs do not shrink at the fast corner as the flops do.
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
foreach block $block_views {
  read_lef $build/$block/views/$block.lef
}
foreach corner {slow fast} {
  set kit [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib*]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
  foreach block $block_views {
    read_liberty -corner $corner $build/$block/views/${block}_$corner.lib
  }
}
read_db $results/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# routing layers
# M1 serves only for pin access, and the clock keeps to the wider layers.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer $route_adjustment

# edge strips
# Between the partitions and the die's north and south edges lie only the
# box-test port buffers. Their horizontal layers are closed to the global
# router, so that no net leaves the crowded spine, climbs over a partition
# on M7 and runs along the die edge, which gave 330 um detours and slews
# far over the limit.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $block_views} {
    lappend partitions [$inst getBBox]
  }
}
if {[llength $partitions]} {
  set die [[ord::get_db_block] getDieArea]
  set lowest [lindex [lsort -integer [lmap box $partitions {$box yMin}]] 0]
  set highest [lindex [lsort -integer [lmap box $partitions {$box yMax}]] end]
  set strips [list [list 0 0 [microns [$die xMax]] [microns $lowest]] \
    [list 0 [microns $highest] [microns [$die xMax]] [microns [$die yMax]]]]
  foreach strip $strips {
    foreach {layer share} {M2 0.8 M4 1.0 M6 1.0} {
      set_global_routing_region_adjustment $strip -layer $layer -adjustment $share
    }
  }
}

global_route -congestion_report_file $results/7_global_route.congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Slews are mended here on the routes, with the margin that sign-off needs,
# because the placement's estimate misses the detours of the crowded spine.
# Once no net leaves the spine, the ECO stage has only a few left.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/7_global_route.congestion.rpt

# antennas
# The kit has neither antenna rules nor a diode cell, so a violation here
# means the technology has changed and stops the flow.
set antennas [check_antennas -report_file $results/7_global_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after global route"
}

# reports on the routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $results/7_global_route.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/7_global_route.hold.rpt
report_worst_slack -max -digits 1 > $results/7_global_route.summary.rpt
report_tns -digits 1 >> $results/7_global_route.summary.rpt
report_worst_slack -min -digits 1 >> $results/7_global_route.summary.rpt
report_design_area >> $results/7_global_route.summary.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $results/7_global_route.summary.rpt
}
save_stage 7_global_route
