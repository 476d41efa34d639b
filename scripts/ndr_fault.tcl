source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# A copy of a level's final layout in which a piece of wire of a net under a
# non-default rule lies on the track beside a signal wire, at the layer's own
# spacing. The non-default rule check must fail on it at that place.
set copy [file normalize $env(FAULT_LAYOUT)]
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
set layout $results/final.odb
if {![file readable $layout]} {
  error "cannot read $layout"
}
read_db $layout
set block [ord::get_db_block]

# the first net under a rule that doubles the spacing on M4
set layer [[ord::get_db_tech] findLayer M4]
set clock_net ""
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  foreach layer_rule [$rule getLayerRules] {
    if {[$layer_rule getLayer] eq $layer && [$layer_rule getSpacing] > [$layer getSpacing]} {
      set clock_net $net
    }
  }
  if {$clock_net ne ""} break
}
if {$clock_net eq ""} {
  error "no net of $design has a rule that widens the spacing on M4"
}

# M4 shapes by track
set pitch [expr {[$layer getWidth] + [$layer getSpacing]}]
set scale [$block getDbUnitsPerMicron]
set tracks [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          dict lappend tracks [expr {$y + ([$box yMin] + [$box yMax]) / 2}] \
            [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $net]
        }
      }
    } elseif {[$shape getTechLayer] eq $layer} {
      dict lappend tracks [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax] $net]
    }
  }
}

proc others_on {y x1 x2 nets} {
  global tracks
  if {![dict exists $tracks $y]} {
    return 0
  }
  foreach entry [dict get $tracks $y] {
    lassign $entry from to net
    if {$to >= $x1 && $from <= $x2 && $net ni $nets} {
      return 1
    }
  }
  return 0
}

# the first signal wire of over 2 um on M4 whose next track is free along it,
# and the one after that too
set signal ""
dict for {y entries} $tracks {
  foreach entry $entries {
    lassign $entry from to net
    if {$to - $from < 2 * $scale || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set x1 [expr {$from + $scale / 5}]
    set x2 [expr {$to - $scale / 5}]
    set track [expr {$y + $pitch}]
    set reach [expr {$scale / 10}]
    if {[others_on $track [expr {$x1 - $reach}] [expr {$x2 + $reach}] {}]} continue
    if {[others_on [expr {$track + $pitch}] [expr {$x1 - $reach}] [expr {$x2 + $reach}] {}]} continue
    if {[others_on $y [expr {$x1 - $reach}] [expr {$x2 + $reach}] [list $net]]} continue
    set signal $net
    set y $track
    break
  }
  if {$signal ne ""} break
}
if {$signal eq ""} {
  error "no signal wire on M4 in $design with a free track beside it"
}

set encoder [odb::dbWireEncoder]
$encoder append [$clock_net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x1 $y
$encoder addPoint $x2 $y
$encoder end

puts [format "fault: %s laid beside %s on M4 from (%.3f, %.3f) to (%.3f, %.3f)" [$clock_net getName] \
  [$signal getName] [microns $x1] [microns $y] [microns $x2] [microns $y]]
file mkdir [file dirname $copy]
write_db $copy
