# AXI read registers beside their pins
# The registers that capture the AXI read channel share one clock gate. The
# placer put the data registers some 60 um inside their east pins but the
# ID, valid and response registers 230 um away, beside the logic that reads
# them, so the gate's tree spanned 170 um of the spine: its wire made it the
# latest branch at FF and early at SS, and the hold buffers that it needed at
# FF stood on the data inputs' setup paths at SS. Each register that an
# input port of the read channel drives, directly or through buffers, goes
# to the same depth inside its pin, at the pin's height, and is legalized
# there.
set port_register_ports {axi_rvalid axi_rid* axi_rresp* axi_rdata*}
set port_register_depth 60

proc captured_registers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master] && $depth < 4} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[captured_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc place_port_registers {patterns depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [$block getDbUnitsPerMicron]
  set reach [expr {round($depth * $scale)}]
  set moved 0
  set ports 0
  set travel 0.0
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # inward from the die edge that holds the pin
    set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
      [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
    set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $edge {
      0 {set x [expr {$x + $reach}]}
      1 {set x [expr {$x - $reach}]}
      2 {set y [expr {$y + $reach}]}
      3 {set y [expr {$y - $reach}]}
    }
    incr ports
    foreach inst [captured_registers [$bterm getNet]] {
      lassign [$inst getLocation] old_x old_y
      set travel [expr {$travel + abs($old_x - $x) + abs($old_y - $y)}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {!$ports || !$moved} {
    error "port registers: $ports ports and $moved registers match $patterns"
  }
  puts [format "port registers: %d registers of %d ports placed %.0f um inside their pins, %.1f um moved on average" \
    $moved $ports $depth [expr {[microns $travel] / $moved}]]
}

place_port_registers $port_register_ports $port_register_depth
detailed_placement
