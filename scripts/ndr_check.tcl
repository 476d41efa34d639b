source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# Every routed net with a non-default rule must keep the rule's width on each
# of its wire segments, and the rule's spacing to the wires, vias and pins of
# every other net on the routing layers. Where two nets carry rules, the
# wider spacing binds. M1 is left out, because it holds only the cells' own
# pins and the vias into them. The router's DRC does not judge this, since
# the rules are stricter than the deck.
if {[info exists env(LAYOUT)]} {
  set layout [file normalize $env(LAYOUT)]
} else {
  set layout $results/final.odb
}
if {![file readable $layout]} {
  error "cannot read $layout"
}
if {[info exists env(NDR_REPORT)]} {
  set report_path [file normalize $env(NDR_REPORT)]
} else {
  set report_path $results/ndr_check.rpt
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
foreach view $block_views {
  read_lef $build/$view/views/$view.lef
}
read_db $layout
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# layers
set checked_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
  set name [$layer getName]
  dict set checked_layers $name 1
  set own_width($name) [$layer getWidth]
  set own_spacing($name) [$layer getSpacing]
}

proc wire_shapes {net} {
  global checked_layers
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set name [[$shape getTechLayer] getName]
      if {[dict exists $checked_layers $name]} {
        lappend shapes [list $name segment [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      set name [[$box getTechLayer] getName]
      if {![dict exists $checked_layers $name]} continue
      lappend shapes [list $name via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $shapes
}

# Metal patches that the router adds for area are judged by spacing only.
proc patch_boxes {net} {
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] dx1 dy1 dx2 dy2
      dict set patches [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] 1
    }
  }
  return $patches
}

# distance from a place to a net's pins
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc pin_distance {boxes x y} {
  set best ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set distance [expr {hypot(max(0, max($x1 - $x, $x - $x2)), max(0, max($y1 - $y, $y - $y2)))}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best eq ""} {
    return -1
  }
  microns [expr {round($best)}]
}

proc special_shapes {net} {
  global checked_layers
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set parts [$box getViaBoxes]
      } else {
        set parts [list $box]
      }
      foreach part $parts {
        set layer [$part getTechLayer]
        if {$layer eq "NULL"} continue
        set name [$layer getName]
        if {![dict exists $checked_layers $name]} continue
        lappend shapes [list $name special [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      }
    }
  }
  return $shapes
}

# pins of cells and blocks on the routing layers
proc pin_shapes {net} {
  global checked_layers
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set name [$layer getName]
      if {![dict exists $checked_layers $name]} continue
      lappend shapes [list $name pin [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {![dict exists $checked_layers $name]} continue
        lappend shapes [list $name pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc rule_sizes {net} {
  global own_width own_spacing
  set sizes {}
  foreach name [array names own_width] {
    dict set sizes $name [list $own_width($name) $own_spacing($name)]
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set name [[$layer_rule getLayer] getName]
      if {![dict exists $sizes $name]} continue
      dict set sizes $name [list [expr {max($own_width($name), [$layer_rule getWidth])}] \
        [expr {max($own_spacing($name), [$layer_rule getSpacing])}]]
    }
  }
  return $sizes
}

# nets under a rule
set rule_nets {}
set rule_counts {}
set unrouted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  dict incr rule_counts [$rule getName]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  lappend rule_nets $net
}
if {![dict size $rule_counts]} {
  error "no net of $design carries a non-default rule"
}

# widths, and an index of the rule nets' shapes
# Shapes are filed in bins of 2 um for the search and in bins of 20 um for
# the first test of a net's extent.
set fine [expr {2 * $scale}]
set coarse [expr {20 * $scale}]
set width_misses {}
set index [dict create]
set occupied [dict create]
foreach net $rule_nets {
  set id [$net getId]
  set sizes($id) [rule_sizes $net]
  set net_name($id) [$net getName]
  set pin_boxes($id) [pin_boxes $net]
  set patches [patch_boxes $net]
  foreach shape [wire_shapes $net] {
    lassign $shape layer kind x1 y1 x2 y2
    lassign [dict get $sizes($id) $layer] width spacing
    if {$kind eq "segment" && [dict exists $patches [list $x1 $y1 $x2 $y2]]} {
      set kind patch
    }
    if {$kind eq "segment" && min($x2 - $x1, $y2 - $y1) < $width} {
      lappend width_misses [list $net_name($id) $layer [microns [expr {($x1 + $x2) / 2}]] \
        [microns [expr {($y1 + $y2) / 2}]] [microns [expr {min($x2 - $x1, $y2 - $y1)}]] [microns $width]]
    }
    for {set i [expr {($x1 - $spacing) / $fine}]} {$i <= ($x2 + $spacing) / $fine} {incr i} {
      for {set j [expr {($y1 - $spacing) / $fine}]} {$j <= ($y2 + $spacing) / $fine} {incr j} {
        dict lappend index $layer,$i,$j [list $id $x1 $y1 $x2 $y2]
      }
    }
    for {set i [expr {($x1 - $spacing) / $coarse}]} {$i <= ($x2 + $spacing) / $coarse} {incr i} {
      for {set j [expr {($y1 - $spacing) / $coarse}]} {$j <= ($y2 + $spacing) / $coarse} {incr j} {
        dict set occupied $i,$j 1
      }
    }
  }
}

proc near_rule_shapes {x1 y1 x2 y2} {
  global coarse occupied
  for {set i [expr {$x1 / $coarse}]} {$i <= $x2 / $coarse} {incr i} {
    for {set j [expr {$y1 / $coarse}]} {$j <= $y2 / $coarse} {incr j} {
      if {[dict exists $occupied $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

# spacing to every other net
set places {}
set seen [dict create]
foreach other [$block getNets] {
  set other_id [$other getId]
  if {[$other isSpecial]} {
    set shapes [special_shapes $other]
  } else {
    set box [$other getTermBBox]
    set wire [$other getWire]
    if {$wire ne "NULL"} {
      $box merge [$wire getBBox]
    }
    if {![near_rule_shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set shapes [concat [wire_shapes $other] [pin_shapes $other]]
  }
  set other_sizes [rule_sizes $other]
  foreach shape $shapes {
    lassign $shape layer kind u1 v1 u2 v2
    set other_spacing [lindex [dict get $other_sizes $layer] 1]
    set candidates {}
    for {set i [expr {$u1 / $fine}]} {$i <= $u2 / $fine} {incr i} {
      for {set j [expr {$v1 / $fine}]} {$j <= $v2 / $fine} {incr j} {
        if {[dict exists $index $layer,$i,$j]} {
          lappend candidates {*}[dict get $index $layer,$i,$j]
        }
      }
    }
    foreach candidate [lsort -unique $candidates] {
      lassign $candidate id x1 y1 x2 y2
      if {$id == $other_id} continue
      set spacing [expr {max([lindex [dict get $sizes($id) $layer] 1], $other_spacing)}]
      set dx [expr {max(0, max($x1, $u1) - min($x2, $u2))}]
      set dy [expr {max(0, max($y1, $v1) - min($y2, $v2))}]
      set gap [expr {hypot($dx, $dy)}]
      if {$gap >= $spacing} continue
      # a place between two rule nets is found from both sides
      set x [expr {(max($x1, $u1) + min($x2, $u2)) / 2}]
      set y [expr {(max($y1, $v1) + min($y2, $v2)) / 2}]
      set key [lsort [list $id $other_id]],$layer,$x,$y
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      lappend places [list $net_name($id) [$other getName] $kind $layer [microns $x] [microns $y] \
        [microns [expr {round($gap)}]] [microns $spacing] [pin_distance $pin_boxes($id) $x $y] \
        [pin_distance [pin_boxes $other] $x $y]]
    }
  }
}

# report
set channel [open $report_path w]
puts $channel "net\tother\tother_shape\tlayer\tx_um\ty_um\tgap_um\trule_um\tpin_um\tother_pin_um"
foreach place $places {
  puts $channel [join $place "\t"]
}
foreach miss $width_misses {
  puts $channel "width\t[join $miss "\t"]"
}
close $channel

proc tally {items column} {
  set counts {}
  foreach item $items {
    dict incr counts [lindex $item $column]
  }
  if {![dict size $counts]} {
    return none
  }
  join [lmap key [lsort [dict keys $counts]] {format "%s %d" $key [dict get $counts $key]}] {, }
}

puts "ndr check $design: [llength $rule_nets] routed nets under rules in $layout"
foreach {rule count} $rule_counts {
  puts "  rule $rule: $count nets"
}
puts "  places under the rule's spacing: [llength $places] (by layer: [tally $places 3]; by other shape: [tally $places 2])"
foreach place [lrange [lsort -real -index 6 $places] 0 9] {
  puts [format "    %s to %s (%s) on %s at (%.3f, %.3f): %.3f um, rule %.3f um, %.3f um from its pin, %.3f um from the other's" {*}$place]
}
puts "  segments under the rule's width: [llength $width_misses]"
foreach miss [lrange $width_misses 0 4] {
  puts [format "    %s on %s at (%.3f, %.3f): %.3f um, rule %.3f um" {*}$miss]
}
puts "  nets under rules without wire: [llength $unrouted]"
if {[llength $places] || [llength $width_misses] || [llength $unrouted]} {
  puts "NDR CHECK FAIL $design"
  exit 1
}
puts "NDR CHECK PASS $design"
