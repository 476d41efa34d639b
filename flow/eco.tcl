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
read_db $results/8_detail_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc extract {name} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

proc report_routed {name} {
  global results
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/$name.paths.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$name.hold.rpt
  set summary [open $results/$name.summary.rpt w]
  foreach corner {slow fast} {
    puts $summary [format "%s setup %.1f hold %.1f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $summary
  report_tns -digits 1 >> $results/$name.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/$name.summary.rpt
  report_design_area >> $results/$name.summary.rpt
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $results/$name.summary.rpt
    report_clock_skew -corner $corner -digits 1 >> $results/$name.summary.rpt
  }
}

extract 8_detail_route
report_routed 8_detail_route
puts [format "routed: setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]

# repair on the extracted wires
# Sign-off has read the slew of a long net a fifth above this extraction,
# so the limits are kept with a margin here. Earlier stages
# keep none, because on estimated wires the margin buffers thousands of
# nets and crowds the channels between the slices. A round reroutes the
# nets that it changed, and their detours can break what it mended, so
# further rounds follow until the extracted wires meet every limit.
proc misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + ([worst_slack -max] < 0) + ([worst_slack -min] < 0)}
}

# hold buffers on late paths
# Hold buffers that the repair on the global routes put on a late path may
# no longer be needed on the extracted wires. Those on paths with little
# setup slack and with hold slack to spare at both corners come out, and the
# hold repair that follows puts back what an end still needs.
proc recover_hold_buffers {} {
  global eco_recover_setup eco_recover_hold
  set names {}
  foreach inst [get_cells -quiet hold*] {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $out slack_max]
    set hold [get_property $out slack_min]
    if {$setup < $eco_recover_setup && $hold > $eco_recover_hold} {
      lappend names [get_name $inst]
    }
  }
  puts "hold buffers taken out of late paths: [llength $names]"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# slew drivers
# Where a pin's slew is over its limit, the cell that drives its net is
# replaced by one of its family and threshold with at least twice the
# drive. No buffer is added, so only the nets at that cell are routed again.
proc upsize_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_name [get_cells -of_objects $pin]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^([A-Z0-9]+)x(\d+)([a-z]*)_(ASAP7_75t_\w+)$} $master -> family drive flavour suffix]} {
      puts "slew driver $name ($master) has no stronger twin"
      continue
    }
    set best ""
    foreach candidate [get_lib_cells */${family}x*_$suffix] {
      set other [get_name $candidate]
      if {![regexp "^${family}x(\\d+)(\[a-z\]*)_$suffix\$" $other -> size]} continue
      if {$size >= 2 * $drive && ($best eq "" || $size < $best_size)} {
        set best $other
        set best_size $size
      }
    }
    if {$best eq ""} {
      puts "slew driver $name ($master) has no stronger twin"
      continue
    }
    replace_cell $name $best
    puts "slew driver $name: $master to $best"
    incr sized
  }
  puts "slew drivers made stronger: $sized"
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1 && ![misses]} break
  global_route -start_incremental
  if {[info exists eco_repair] && $eco_repair eq "hold"} {
    recover_hold_buffers
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    upsize_slew_drivers
  } else {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $results/9_eco.drc.rpt -verbose 1
  set report [open $results/9_eco.drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations} {
    error "$violations router violations left in $results/9_eco.drc.rpt"
  }

  # The database is saved ahead of each extraction, which may drop the
  # router's patches.
  save_stage 9_eco
  extract 9_eco
  puts [format "round %d: setup %.1f hold %.1f, %d slew and %d capacitance violations" $round \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
if {$eco_rounds == 0} {
  save_stage 9_eco
}

# A level's own steps on the extracted wires, ahead of the rule spacing
set level_eco $flow_dir/$design/eco.tcl
if {[file exists $level_eco]} {
  source $level_eco
}

# rule spacing
# Where a rule net runs through crowded gcells the router tapers it, and nets
# routed after it may pass at the layer's own spacing. Such a net and those
# beside it are routed again, the rule nets first, so that the others keep
# the rule's distance. A rule net beside a supply shape is routed again with
# a keep-out along that shape, and with the nets beside the keep-out. A pass
# can crowd another rule net, so up to three are made.
source $flow_dir/rule_spacing.tcl
set block [ord::get_db_block]
set rerouted 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set crowded [crowded_rule_nets]
  puts "rule spacing pass $pass: [llength $crowded] nets closer to a rule net than its spacing"
  if {![llength $crowded]} break
  set obstructions {}
  if {[dict size $::strap_keepouts]} {
    lassign [add_strap_keepouts] obstructions near
    set crowded [lsort -unique [concat $crowded $near]]
  }
  set first {}
  foreach name $crowded {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend first $name
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $results/9_eco.drc.rpt -verbose 1 -first_nets $first
  remove_strap_keepouts $obstructions
  set report [open $results/9_eco.drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations} {
    error "$violations router violations left in $results/9_eco.drc.rpt"
  }
  set rerouted 1
}
if {$rerouted} {
  save_stage 9_eco
  extract 9_eco
}
report_routed 9_eco
