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
read_db $results/5_detail_place.odb
read_constraints
set block [ord::get_db_block]

# clock wires
# The platform's clock estimate (51 ohm/um) is far above the M5 that the
# tree is routed on.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, far ahead of
# the registers, so their clock pins leave the net here and join the
# register tree once it stands. Partitions stay on the tree, which balances
# them by the latency of their views.
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_pins]"

# clock wire rule
# Clock nets keep twice the layer's spacing at the layer's own width. A
# doubled width is missing from the width tables of M2 to M7, and the router
# then writes such wire at the least width without the rule's spacing
# (DRT-9973). The clock nets are routed on M4 and above, and on M2 and M3
# they have only the stubs into their pins, which the router holds to the
# layer's own spacing, so the rule doubles the spacing from M4 up.
create_ndr -name clock_spacing -width *1 -spacing {M1:M3 *1 M4:M9 *2}

# tree
# A level with a clock script of its own builds its trunk there and leaves
# only the trees below the trunk to the tree builder.
set clock_script $flow_dir/$design/clock.tcl
if {[file exists $clock_script]} {
  source $clock_script
} else {
  clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -max_skew $tree_max_skew -apply_ndr $tree_ndr
}

# The nets that the tree builder gave its own rules to take the clock rule.
set ruled 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr ruled
  }
}
puts "tree nets given the clock rule: $ruled"

# leaves for the SRAMs
# A leaf is a net of the ungated tree that drives registers. Each SRAM gets
# a copy of a leaf buffer, placed at its clock pin and fed from that leaf's
# parent net. The leaf is the one whose parent is driven nearest the pin:
# the nearest leaf buffer can hang on a parent driven from over 120 um away,
# which made the SRAMs the latest sinks.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr registers
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set leaves {}
foreach net [leaf_nets $clock_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [input_net [$iterm getInst]]
      lappend leaves [list [$iterm getInst] $parent [driver_location $parent]]
    }
  }
}
puts "register leaves: [llength $leaves]"

set count 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] -> x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst parent location
    lassign $location parent_x parent_y
    set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf parent
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s hangs on %s, driven %.1f um away, beside %s" [[$iterm getInst] getName] [$parent getName] \
    [microns $best_distance] [$leaf getName]]
  incr count
}
detailed_placement

# Spare flops are kept from repair once they hang on the tree.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# constraints after the tree
# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# repair
repair_design -slew_margin $placed_slew_margin -cap_margin $placed_slew_margin
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_stage 6_cts
report_clock_latency -digits 1 >> $results/6_cts.summary.rpt
report_clock_skew -digits 1 >> $results/6_cts.summary.rpt
report_clock_skew -hold -digits 1 >> $results/6_cts.summary.rpt
report_worst_slack -min -digits 1 >> $results/6_cts.summary.rpt
save_stage 6_cts
