# spare cells for metal-only ECOs
# Each group stands at the centre of the registers of one part of its region.
# Every input is tied low through the group's tie cells and every output is
# left open. Gates are kept from repair by dont_touch from here on. Flops
# stay free until the tree is built, because the tree builder stops on a
# dont_touch sink, and hang on the clock so that an ECO needs no new branch.
proc plain_name {name} {
  string map {\\ {}} $name
}

proc region_points {patterns groups} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
        break
      }
    }
  }
  if {[llength $points] < 2 * $groups} {
    error "spares: [llength $points] cells match $patterns"
  }

  # halves along the longer side of the region
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set size [expr {([llength $points] + $groups - 1) / $groups}]
  set centres {}
  for {set start 0} {$start < [llength $points]} {incr start $size} {
    set part [lrange $points $start [expr {$start + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
  }
  return $centres
}

# group contents
# The kit has no 2-to-1 mux, so an AO22 with one of the inverters stands for
# one, as in the synthesized logic.
set spare_cells {
  flop SDFHx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  buf BUFx4_ASAP7_75t_R 2
}
lappend spare_cells {*}$spare_level_cells

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [$block findNet clk]
set spare_tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spare_tie_fanout 8
set spare_count 0
set kept {}
set spare_area 0.0

foreach {region patterns} $spare_regions {
  set group 0
  foreach centre [region_points $patterns $spare_groups] {
    lassign $centre x y
    set prefix spare_${region}_$group
    set ties {}
    set tie_loads $spare_tie_fanout
    foreach {kind master count} $spare_cells {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr spare_count
        set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]

        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getName] eq "CLK" && [string match SDF* $master]} {
            $iterm connect $clock_net
            continue
          }

          if {$tie_loads == $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $spare_tie_master ${prefix}_tie_[llength $ties]]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block ${prefix}_low_[llength $ties]]
            foreach pin [$tie getITerms] {
              if {[$pin isOutputSignal]} {
                $pin connect $tie_net
              }
            }
            lappend ties $tie
            lappend kept $tie $tie_net
            set tie_loads 0
            incr spare_count
            set spare_area [expr {$spare_area + [microns [$spare_tie_master getWidth]] * [microns [$spare_tie_master getHeight]]}]
          }
          $iterm connect $tie_net
          incr tie_loads
        }
        if {![string match SDF* $master]} {
          lappend kept $inst
        }
      }
    }
    incr group
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
puts [format "spares: %d cells in %d groups, %.2f um2" $spare_count \
  [expr {[llength $spare_regions] / 2 * $spare_groups}] $spare_area]
