# hold buffer trim
# The hold repair leaves chains of buffers with hold slack to spare on the
# extracted wires. On the extracted wires, each chain of hold buffers on a
# path with less setup slack than trim_setup gives up as many of its
# buffers, the slowest at FF first, as its hold slack allows while keeping
# trim_hold, and the nets are routed and extracted again. A buffer whose
# driver would then reach over trim_reach stays, because it also serves as a
# repeater. A hold miss left on the new wires is mended by the ECO's hold
# repair. A level's ECO step sets the three limits and calls
# trim_hold_buffers, then route_trimmed once its edits are made.

proc hold_buffer {inst} {
  string match hold* [get_name $inst]
}

proc buffer_input_output {inst} {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  list $input $output
}

# the hold buffer that drives this one's input, if any
proc hold_driver {inst} {
  lassign [buffer_input_output $inst] input
  set net [get_nets -of_objects $input]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $pin]
    if {[hold_buffer $driver]} {
      return $driver
    }
  }
  return ""
}

# the hold buffer that this one drives alone, if any
proc hold_load {inst} {
  lassign [buffer_input_output $inst] input output
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [get_cells -of_objects $loads]
  if {[hold_buffer $load]} {
    return $load
  }
  return ""
}

proc min_arrival {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# the earliest arrival at the pins that a buffer drives
proc load_arrival {inst} {
  lassign [buffer_input_output $inst] input output
  set earliest 1e30
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set earliest [expr {min($earliest, [min_arrival $pin])}]
  }
  return $earliest
}

# the longest way from the net ahead of a buffer to the pins that it drives,
# which its driver must reach once the buffer is taken out
proc bypass_length {name} {
  set inst [[ord::get_db_block] findInst $name]
  set from {}
  set to {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend from [lrange [$other getAvgXY] 1 2]
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend from [list [$box xMin] [$box yMin]]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend to [lrange [$other getAvgXY] 1 2]
        }
      }
    }
  }
  set longest 0
  foreach start $from {
    foreach end $to {
      set longest [expr {max($longest, abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1]))}]
    }
  }
  microns $longest
}

# Chains are taken one at a time, and timing is updated after each, because
# two chains in series share one path's hold slack.
proc trim_hold_buffers {} {
  global trim_setup trim_hold trim_reach
  set chains {}
  foreach inst [get_cells -quiet hold*] {
    if {[hold_driver $inst] ne ""} continue
    set chain {}
    for {set member $inst} {$member ne ""} {set member [hold_load $member]} {
      lappend chain [get_name $member]
    }
    set last [lindex [buffer_input_output [lindex $chain end]] 1]
    set setup [get_property $last slack_max]
    if {$setup < $trim_setup} {
      lappend chains [list $setup $chain]
    }
  }

  set removed 0
  set trimmed 0
  set saved 0.0
  foreach entry [lsort -real -index 0 $chains] {
    set chain [lindex $entry 1]
    set hold 1e30
    set delays {}
    foreach name $chain {
      set member [get_cells $name]
      lassign [buffer_input_output $member] input output
      set hold [expr {min($hold, [get_property $output slack_min])}]
      lappend delays [list [expr {[load_arrival $member] - [min_arrival $input]}] $name]
    }
    set spare [expr {$hold - $trim_hold}]
    set names {}
    foreach item [lsort -real -decreasing -index 0 $delays] {
      lassign $item delay name
      if {$delay > $spare || [bypass_length $name] > $trim_reach} continue
      set spare [expr {$spare - $delay}]
      set saved [expr {$saved + $delay}]
      lappend names $name
    }
    if {[llength $names]} {
      remove_buffers {*}$names
      incr removed [llength $names]
      incr trimmed
    }
  }
  puts [format "hold buffer trim: %d buffers from %d of %d chains under %.0f ps of setup slack, %.1f ps at the fast corner in all" \
    $removed $trimmed [llength $chains] $trim_setup $saved]
  return $removed
}

# the edits of a level's ECO step routed, extracted and hold mended
proc route_trimmed {} {
  global results top_signal_layer eco_hold_margin eco_setup_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $results/9_eco.drc.rpt -verbose 1
  set report [open $results/9_eco.drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations} {
    error "$violations router violations left after the hold buffer trim"
  }
  save_stage 9_eco
  extract 9_eco
  puts [format "hold buffer trim: setup %.1f hold %.1f on the extracted wires" [worst_slack -max] [worst_slack -min]]
  if {[worst_slack -min] < $eco_hold_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
      -output_drc $results/9_eco.drc.rpt -verbose 1
    save_stage 9_eco
    extract 9_eco
    puts [format "hold buffer trim, hold mended: setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
  }
}
