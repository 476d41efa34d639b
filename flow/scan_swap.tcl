source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# scan flops
# Each plain flop is rebuilt as its scan twin of the same drive and threshold
# (DFFHQNx1 to SDFHx1, DFFLQNx2 to SDFLx2) under its own name, because the
# database swaps masters only between cells of equal pin count. The scan
# enable joins scan_en, and the scan input stays open until the chains are
# stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
    lappend flops [list $inst SDF${edge}x${drive}_$suffix]
  }
}
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"

# scan outputs
# The netlist ties them low through buffers. Tie and buffers go now, before
# placement repairs add more, and the ports wait for their chains.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

foreach port $scan_ports {
  set bterm [$block findBTerm scan_out\[$port\]]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [unloaded $net]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      set next NULL
    } elseif {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } else {
      error "scan_out\[$port\] is driven by [$driver getName] ($master), not by a tie cell"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

save_stage 2_scan_swap
