# nets under a non-default rule and the nets whose wire comes nearer to them
# than the rule's spacing, on M2 and above
proc metal_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# The supply shapes that a rule net comes nearer than its spacing are kept in
# strap_keepouts, each with the rule's spacing, for the keep-outs below.
proc crowded_rule_nets {} {
  set ::strap_keepouts [dict create]
  set block [ord::get_db_block]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set coarse [expr {10 * $bin}]
  set index [dict create]
  set occupied [dict create]
  set rule_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend rule_nets $net
    set spacing [dict create]
    foreach layer_rule [$rule getLayerRules] {
      dict set spacing [$layer_rule getLayer] [$layer_rule getSpacing]
    }
    foreach box [metal_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getRoutingLevel] < 2 || ![dict exists $spacing $layer]} continue
      set reach [dict get $spacing $layer]
      if {$reach <= [$layer getSpacing]} continue
      for {set i [expr {($x1 - $reach) / $bin}]} {$i <= ($x2 + $reach) / $bin} {incr i} {
        for {set j [expr {($y1 - $reach) / $bin}]} {$j <= ($y2 + $reach) / $bin} {incr j} {
          dict lappend index $layer,$i,$j [list $net $reach $x1 $y1 $x2 $y2]
          dict set occupied [expr {$i / 10}],[expr {$j / 10}] 1
        }
      }
    }
  }

  set crowded {}
  foreach other [$block getNets] {
    if {[$other isSpecial]} {
      foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
          set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
          foreach part $parts {
            set layer [$part getTechLayer]
            if {$layer eq "NULL"} continue
            set u1 [$part xMin]
            set v1 [$part yMin]
            set u2 [$part xMax]
            set v2 [$part yMax]
            for {set i [expr {$u1 / $bin}]} {$i <= $u2 / $bin} {incr i} {
              for {set j [expr {$v1 / $bin}]} {$j <= $v2 / $bin} {incr j} {
                if {![dict exists $index $layer,$i,$j]} continue
                foreach entry [dict get $index $layer,$i,$j] {
                  lassign $entry net reach x1 y1 x2 y2
                  set dx [expr {max(0, max($x1, $u1) - min($x2, $u2))}]
                  set dy [expr {max(0, max($y1, $v1) - min($y2, $v2))}]
                  if {hypot($dx, $dy) < $reach} {
                    dict set crowded [$net getName] 1
                    dict set ::strap_keepouts [list $layer $u1 $v1 $u2 $v2] $reach
                  }
                }
              }
            }
          }
        }
      }
      continue
    }
    set wire [$other getWire]
    if {$wire eq "NULL"} continue
    set extent [$wire getBBox]
    set near 0
    for {set i [expr {[$extent xMin] / $coarse}]} {!$near && $i <= [$extent xMax] / $coarse} {incr i} {
      for {set j [expr {[$extent yMin] / $coarse}]} {$j <= [$extent yMax] / $coarse} {incr j} {
        if {[dict exists $occupied $i,$j]} {
          set near 1
          break
        }
      }
    }
    if {!$near} continue
    foreach box [metal_boxes $other] {
      lassign $box layer u1 v1 u2 v2
      for {set i [expr {$u1 / $bin}]} {$i <= $u2 / $bin} {incr i} {
        for {set j [expr {$v1 / $bin}]} {$j <= $v2 / $bin} {incr j} {
          if {![dict exists $index $layer,$i,$j]} continue
          foreach entry [dict get $index $layer,$i,$j] {
            lassign $entry net reach x1 y1 x2 y2
            if {$net eq $other} continue
            set dx [expr {max(0, max($x1, $u1) - min($x2, $u2))}]
            set dy [expr {max(0, max($y1, $v1) - min($y2, $v2))}]
            if {hypot($dx, $dy) < $reach} {
              dict set crowded [$net getName] 1
              dict set crowded [$other getName] 1
            }
          }
        }
      }
    }
  }
  dict keys $crowded
}

# strap keep-outs
# The router keeps a rule's spacing to the wires of other signal nets but
# only the layer's own spacing to supply shapes, so a rule net routed again
# beside a strap or a supply via lands where it was. While the crowded rule
# nets are routed again, each such supply shape gets a routing obstruction
# on its layer, widened by the rule's spacing less the layer's own, so that
# the router's own spacing to the obstruction gives the rule's to the
# strap. The nets of other wires within reach of an obstruction are routed
# again as well, since the obstruction would crowd them.
proc add_strap_keepouts {} {
  set block [ord::get_db_block]
  set obstructions {}
  set boxes {}
  dict for {shape reach} $::strap_keepouts {
    lassign $shape layer x1 y1 x2 y2
    set extra [expr {$reach - [$layer getSpacing]}]
    set box [list [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    lappend boxes [list $layer {*}$box]
  }
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set extent [[$net getWire] getBBox]
    set close 0
    foreach entry $boxes {
      lassign $entry layer x1 y1 x2 y2
      set reach [$layer getSpacing]
      if {[$extent xMin] <= $x2 + $reach && [$extent xMax] >= $x1 - $reach
          && [$extent yMin] <= $y2 + $reach && [$extent yMax] >= $y1 - $reach} {
        set close 1
        break
      }
    }
    if {!$close} continue
    foreach box [metal_boxes $net] {
      lassign $box layer u1 v1 u2 v2
      foreach entry $boxes {
        lassign $entry keep x1 y1 x2 y2
        if {$keep ne $layer} continue
        set dx [expr {max(0, max($x1, $u1) - min($x2, $u2))}]
        set dy [expr {max(0, max($y1, $v1) - min($y2, $v2))}]
        if {hypot($dx, $dy) < [$layer getSpacing]} {
          dict set near [$net getName] 1
        }
      }
    }
  }
  puts "strap keep-outs: [llength $obstructions] obstructions, [dict size $near] nets within reach of them"
  list $obstructions [dict keys $near]
}

proc remove_strap_keepouts {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
