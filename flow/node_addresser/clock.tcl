set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set port_box [[$block findBTerm clk] getBBox]
set centre_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set clock_net [$block findNet clk]
set slices [instances_of [lindex $block_views 0]]
set tree_cells {}
set tree_nets {}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

proc add_buffer {name master input x y} {
  global block tree_cells tree_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  set scale [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus PLACED
  lappend tree_cells $name
  lappend tree_nets ${name}_out
  return $output
}

# sink groups
# The top's own sinks are split along the spine into west, centre and east
# groups of equal size, a clock gate counting with the registers behind it.
set sinks {}
set total 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $slices} continue
  set weight 1
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set weight [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  }
  lappend sinks [list [lindex [location $iterm] 0] $weight $iterm]
  incr total $weight
}
set groups [dict create west {} centre {} east {}]
set count 0
foreach sink [lsort -real -index 0 $sinks] {
  lassign $sink x weight iterm
  dict lappend groups [lindex {west centre east} [expr {min(2, 3 * $count / $total)}]] $iterm
  incr count $weight
}

# trunk
set trunk [add_buffer clock_root $tree_trunk_buffer $clock_net [microns [$port_box xMax]] $centre_y]
set hub [add_buffer clock_hub $tree_buffers $trunk $centre_x $centre_y]

# branches
# Every branch is as long as the way from the die centre to a slice clock
# pin, and has a driver at the centre and a repeater on the centre line half
# that way out. A group's tap is placed half that way again from its
# repeater, toward the middle of the group, so the centre group's branch
# runs out and back.
set branch_length 0
foreach inst $slices {
  lassign [location [$inst findITerm clk]] x y
  set branch_length [expr {max($branch_length, abs($x - $centre_x) + abs($y - $centre_y))}]
}
set half [expr {$branch_length / 2}]
puts [format "branches of %.1f um, repeaters at x = %.1f and %.1f um" $branch_length \
  [expr {$centre_x - $half}] [expr {$centre_x + $half}]]

foreach inst $slices {
  set name [string map {u_ {}} [$inst getName]]
  set pin [$inst findITerm clk]
  set side [expr {[lindex [location $pin] 0] < $centre_x ? -1 : 1}]
  set driver [add_buffer clock_branch_$name $tree_buffers $hub $centre_x $centre_y]
  set end [add_buffer clock_repeater_$name $tree_buffers $driver [expr {$centre_x + $side * $half}] $centre_y]
  $pin connect $end
}

# The centre group's repeater goes east, away from the trunk.
set taps {}
foreach group {west centre east} side {-1 1 1} {
  set members [dict get $groups $group]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set repeater_x [expr {$centre_x + $side * $half}]
  set offset_x [expr {$sum_x / [llength $members] - $repeater_x}]
  set offset_y [expr {$sum_y / [llength $members] - $centre_y}]
  set scale [expr {$half / (abs($offset_x) + abs($offset_y))}]
  set tap_x [expr {$repeater_x + $offset_x * $scale}]
  set tap_y [expr {$centre_y + $offset_y * $scale}]

  set driver [add_buffer clock_branch_$group $tree_buffers $hub $centre_x $centre_y]
  set end [add_buffer clock_repeater_$group $tree_buffers $driver $repeater_x $centre_y]
  set tap [add_buffer clock_tap_$group $tree_buffers $end $tap_x $tap_y]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend taps $tap
  puts [format "%s group: %d sinks, tap at (%.1f, %.1f)" $group [llength $members] $tap_x $tap_y]
}
detailed_placement

# trunk and branch rule
foreach name $tree_nets {
  assign_ndr -ndr clock_spacing -net $name
}

# leaf trees
# Only the nets below the taps get trees, so the trunk and branches stay as
# placed. The nets behind the top's clock gates are built first, because
# the trees below the taps allow for the time behind a gate only once its
# own tree stands.
set gated_nets {}
foreach tap $taps {
  foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -max_skew $tree_max_skew -apply_ndr $tree_ndr
clock_tree_synthesis -clk_nets [lmap tap $taps {$tap getName}] -buf_list $tree_buffers \
  -root_buf $tree_root_buffer -max_skew $tree_max_skew -apply_ndr $tree_ndr

# balance against the slices
source $flow_dir/$design/clock_groups.tcl

# The arrivals are read on global routes, not on the placement's estimate,
# which is blind to the trunk rule and to detours: the west
# group once landed 22 ps earlier after routing than estimated, and a group
# under the half-stage line got no stage. The layers are those of the
# routing stage.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

proc resize {name master} {
  global_route -start_incremental
  replace_cell $name $master
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

lassign [slice_ends $slices] slice_early slice_late
set target [expr {($slice_early + $slice_late) / 2}]
puts [format "slice registers from %.1f to %.1f ps on the global routes, middle %.1f ps" \
  $slice_early $slice_late $target]
foreach group {west centre east} {
  set registers($group) [group_registers $group]
  lassign [arrival_ends $registers($group)] early late
  set arrival($group) [expr {($early + $late) / 2}]
  puts [format "%s group: %d registers from %.1f to %.1f ps on the global routes" $group \
    [llength $registers($group)] $early $late]
}

# Delay stages go in ahead of a group's tap while each brings the group
# nearer the target. What a stage is worth follows the tap's place and load,
# so it is measured and not assumed. One stage moves a group by some 24 ps,
# so the tap is then sized for the rest.
set tap_masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc size_tap {group master} {
  global registers
  resize clock_tap_$group $master
  middle $registers($group)
}

foreach group {west centre east} {
  lassign [[$block findInst clock_tap_$group] getLocation] x y
  set stages 0
  while {$arrival($group) < $target} {
    global_route -start_incremental
    set stage [get_full_name [insert_buffer -buffer_cell $tree_buffers -load_pins clock_tap_$group/A \
      -location [list [microns $x] [microns $y]] -buffer_name clock_delay_$group -net_name clock_delay_${group}_out]]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set later [middle $registers($group)]
    puts [format "%s group: a delay stage moves its middle from %.1f to %.1f ps, target %.1f ps" $group \
      $arrival($group) $later $target]
    if {abs($later - $target) >= $target - $arrival($group)} {
      if {[llength [get_cells $stage]] != 1} {
        error "no delay stage $stage to take out"
      }
      global_route -start_incremental
      remove_buffers $stage
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      break
    }
    set net [get_full_name [get_nets -of_objects [get_pins $stage/Y]]]
    assign_ndr -ndr clock_spacing -net $net
    lappend tree_cells $stage
    lappend tree_nets $net
    incr stages
    set arrival($group) $later
  }

  set best [get_property [get_cells clock_tap_$group] ref_name]
  set best_miss [expr {abs($arrival($group) - $target)}]
  foreach master $tap_masters {
    if {$master eq $best} continue
    set middle [size_tap $group $master]
    puts [format "%s group: a %s tap puts its middle at %.1f ps" $group $master $middle]
    if {abs($middle - $target) < $best_miss} {
      set best $master
      set best_miss [expr {abs($middle - $target)}]
    }
  }
  set arrival($group) [size_tap $group $best]
  lassign [arrival_ends $registers($group)] early late
  puts [format "%s group: %d delay stages and a %s tap, registers from %.1f to %.1f ps, middle %.1f ps from the target" \
    $group $stages $best $early $late [expr {$arrival($group) - $target}]]
}

# Trunk, branches and delay stages keep their places, cells and wires
# through repair.
detailed_placement
foreach name $tree_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "trunk and branches: [llength $tree_cells] cells, [llength $tree_nets] nets at double spacing"
