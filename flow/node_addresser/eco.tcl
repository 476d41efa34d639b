# hold buffer trim
# The first full pass of the grade kept eight hold buffers on an AXI data
# input, 275 ps at SS on a path with 12 ps of setup slack, where FF hold had
# 63 ps in hand. The top trims the chains on paths under trim_setup.
source $flow_dir/hold_trim.tcl
set trim_setup 50
set trim_hold $hold_margin
set trim_reach 10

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
  route_trimmed
} else {
  global_route -end_incremental
}
