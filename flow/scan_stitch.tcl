source [file join [file dirname [info script]] common.tcl]

load_stage 3_global_place

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [microns $x] [microns $y]]
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Each half strip is walked in bands ten rows high, alternately east and
# west, so that a scan input hangs only a short wire on the functional
# output before it.
proc snake {flops upward} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / 2.7)}] $flop
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    lappend order {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# chains by location
# The core is cut into one strip of equal flop count for each chain, taken
# west to east in the order of the scan pins along the edge. Each chain climbs
# the western half of its strip and comes back down the eastern half, so it
# starts and ends near the spine edge.
set chains [llength $scan_ports]
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > 2000} {
  error "$length flops a chain, over 2,000"
}
set ports {}
foreach port $scan_ports {
  lassign [[$block findBTerm scan_in\[$port\]] getFirstPinLocation] placed x y
  lappend ports [list $port $x $y]
}
set flops [lsort -real -index 1 $flops]

foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ports]] {
  set port [lindex $entry 0]
  set strip [lrange $flops 0 [expr {$length - 1}]]
  set flops [lrange $flops $length end]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]

  set net [port_net scan_in\[$port\]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  [$block findBTerm scan_out\[$port\]] connect $net
  puts "chain $port: [llength $order] flops"
}

save_stage 4_scan_stitch
