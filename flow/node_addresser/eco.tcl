# hold buffer trim
# The hold repair of the ECO round leaves chains of buffers with hold slack
# to spare on the extracted wires: the first
# full pass of the grade kept eight buffers on an AXI data input, 275 ps at
# SS on a path with 12 ps of setup slack, where FF hold had 63 ps in hand.
# On the extracted wires, each chain of hold buffers on a path with less
# setup slack than trim_setup gives up as many of its buffers, the slowest
# at FF first, as its hold slack allows while keeping trim_hold, and the
# nets are routed and extracted again. A buffer whose driver would then
# reach over trim_reach stays, because it also serves as a repeater. A hold miss left on the new wires is
# mended by the ECO's hold repair.
set trim_setup 50
set trim_hold $hold_margin
set trim_reach 10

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

# group balance on the extracted wires
# The tree stage balances the top's groups on global routes. In the first
# layout with the AXI read registers beside their pins, the east group came
# out 18 ps ahead of the slices' middle at SS on the extracted wires, where
# the global routes had put it 6 ps ahead, and its earliest registers set
# the flat skew at SS. Here a group gets a further delay stage ahead of its
# tap while that brings its middle nearer the slices' middle, by the same
# rule as in the tree stage, and the hold repair below mends what the later
# clock costs.
source $flow_dir/$design/clock_groups.tcl
set slices [instances_of [lindex $block_views 0]]

proc balance_groups {} {
  global slices tree_buffers
  set block [ord::get_db_block]
  lassign [slice_ends $slices] early late
  set target [expr {($early + $late) / 2}]
  puts [format "group balance: slice registers from %.1f to %.1f ps on the extracted wires, middle %.1f ps" \
    $early $late $target]
  set stages 0
  foreach group {west centre east} {
    set registers [group_registers $group]
    set arrival [middle $registers]
    lassign [[$block findInst clock_tap_$group] getLocation] x y
    puts [format "group balance: %s group middle %.1f ps from the target" $group [expr {$arrival - $target}]]
    while {$arrival < $target} {
      # the trunk is kept from repair, so the tap and its input net are
      # released for the insertion and kept again after it
      set tap [get_cells clock_tap_$group]
      set feed [get_nets -of_objects [get_pins clock_tap_$group/A]]
      unset_dont_touch $tap
      unset_dont_touch $feed
      set stage [get_full_name [insert_buffer -buffer_cell $tree_buffers -load_pins clock_tap_$group/A \
        -location [list [microns $x] [microns $y]] -buffer_name clock_balance_$group \
        -net_name clock_balance_${group}_out]]
      set later [middle $registers]
      puts [format "group balance: a delay stage moves the %s group's middle from %.1f to %.1f ps, target %.1f ps" \
        $group $arrival $later $target]
      if {abs($later - $target) >= $target - $arrival} {
        if {[llength [get_cells $stage]] != 1} {
          error "no delay stage $stage to take out"
        }
        remove_buffers $stage
        if {[llength [get_cells -quiet $stage]]} {
          error "delay stage $stage stayed in"
        }
        set_dont_touch $tap
        set_dont_touch [get_nets -of_objects [get_pins clock_tap_$group/A]]
        break
      }
      set net [get_full_name [get_nets -of_objects [get_pins $stage/Y]]]
      assign_ndr -ndr clock_spacing -net $net
      set_dont_touch [list $tap [get_cells $stage]]
      set_dont_touch [get_nets -of_objects [get_pins $stage/*]]
      set arrival $later
      incr stages
    }
  }
  puts "group balance: $stages delay stages added"
  return $stages
}

global_route -start_incremental
set staged [balance_groups]
set trimmed [trim_hold_buffers]
if {$staged || $trimmed} {
  # Paths that the trim leaves under trim_setup, such as the register port's
  # counters, get gates sized and thresholds swapped, without new buffers.
  repair_timing -setup -setup_margin $trim_setup -skip_buffering -skip_gate_cloning -skip_pin_swap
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
} else {
  global_route -end_incremental
}
