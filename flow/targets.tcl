source [file join [file dirname [info script]] common.tcl]

set stage $env(STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
if {![regexp {^(\d+)_} $stage -> step]} {
  set step 99
}
set misses {}
proc miss {text} {
  lappend ::misses $text
}

# specification targets
set keep_out 2.0
set chain_limit 2000
set clock_offset 2.0
dict set level_targets traversal_slice {
  utilization {0.45 0.55} final_utilization {0.515 0.525} chains 8 signal_layer M6 pin_layer M5
  supply_layer M6 spare_groups 8
}
# The top's chains may be no longer than the slices' longest, so that the
# slices set the shift time.
dict set level_targets node_addresser {
  chains 9 chain_limit 1243 signal_layer M7 supply_layer M9
  slices {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180} channel 12 spare_groups 12
}
# An ECO level, whose settings name the design it changes as base_design,
# is held to that design's targets.
set module $design
if {[info exists base_design]} {
  set module $base_design
}
set targets [dict get $level_targets $module]
if {[dict exists $targets chain_limit]} {
  set chain_limit [dict get $targets chain_limit]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
# The wide window holds from detailed placement on. The 52% of the
# specification is reached only once the clock tree and hold buffers are in,
# so its own window holds on the final database.
# Fillers take no part, so the final database reads as the placed one.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
set window utilization
if {$step == 99 && [dict exists $targets final_utilization]} {
  set window final_utilization
}
if {[dict exists $targets $window] && $step >= 5} {
  lassign [dict get $targets $window] low high
  if {$utilization < 100 * $low || $utilization > 100 * $high} {
    miss [format "utilization %.1f%% lies outside %g%% to %g%%" $utilization [expr {100 * $low}] [expr {100 * $high}]]
  }
}

# keep-out
# Rows are held to the halo at every stage, cells only once they are
# legalized, because global placement lets them overlap macros and halos.
if {$macro_halo < $keep_out} {
  miss "settings: macro_halo of $macro_halo um is below the keep-out of $keep_out um"
}
set halo [$block micronsToDbu $macro_halo]
set unlegalized 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
      incr rows
    }
  }
  set inside {}
  foreach inst $cells {
    set other [$inst getBBox]
    if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
      lappend inside [$inst getName]
    }
  }
  if {$step < 5} {
    incr unlegalized [llength $inside]
    set inside {}
  }
  if {$rows || [llength $inside]} {
    miss "keep-out: [llength $inside] cells and $rows rows within $macro_halo um of [$macro getName] [lrange $inside 0 2]"
  }
}

# pin sides
proc pin_box {bterm} {
  set box NULL
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
    }
  }
  return $box
}

proc on_edge {box edge} {
  global die
  switch $edge {
    north {expr {[$box yMax] >= [$die yMax]}}
    south {expr {[$box yMin] <= [$die yMin]}}
    east {expr {[$box xMax] >= [$die xMax]}}
    west {expr {[$box xMin] <= [$die xMin]}}
  }
}

if {$module eq "traversal_slice"} {
  set rules {
    {bt_*} north
    {*} south
  }
} else {
  set rules {
    {bt0_* bt1_*} north
    {bt2_* bt3_*} south
    {axi_*} east
    {disp_* prim* cfg_* rst_n scan_* test_mode clk} west
  }
}
set wrong [dict create]
set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq "NULL"} {
    dict lappend wrong "unplaced" $name
    continue
  }
  set edge none
  foreach {patterns side} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    if {$edge ne "none"} break
  }
  if {$edge eq "none"} {
    dict lappend wrong "on no edge of the specification" $name
  } elseif {![on_edge $box $edge]} {
    dict lappend wrong "off the $edge edge" $name
  } else {
    dict incr sides $edge
  }
  set pins($name) $box
}

# bank output, return and delivery lookup ports
if {$module eq "traversal_slice"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach name [ports_matching {bank_valid bank_src* bank_slot* bank_data* ret_* dlv_valid dlv_entry*}] {
    if {[info exists pins($name)] && [$pins($name) xMin] < $middle} {
      dict lappend wrong "west of the middle of the south edge" $name
    }
  }
}

# spine pins
# The spine lies between the two rows of slices.
if {$module eq "node_addresser"} {
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "traversal_slice"} continue
    set box [$macro getBBox]
    if {[$box yMax] <= $die_middle} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
  foreach name [ports_matching {axi_* disp_* prim* cfg_* rst_n scan_* test_mode}] {
    if {[info exists pins($name)] && ([$pins($name) yMin] < $spine_low || [$pins($name) yMax] > $spine_high)} {
      dict lappend wrong "outside the spine" $name
    }
  }
  set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
  if {[info exists pins(clk)]} {
    set clock_y [expr {([$pins(clk) yMin] + [$pins(clk) yMax]) / 2.0}]
    if {abs($clock_y - $spine_middle) > [$block micronsToDbu $clock_offset]} {
      miss [format "pins: clk is %.3f um from the spine centre line, over %g um" \
        [microns [expr {abs($clock_y - $spine_middle)}]] $clock_offset]
    }
  }
}
dict for {fault names} $wrong {
  miss "pins: [llength $names] [expr {[llength $names] == 1 ? "pin" : "pins"}] $fault: [lrange $names 0 4]"
}

# macro orientation
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {[string match fakeram* $master] && [$macro getOrient] ni {R0 MY MX R180}} {
    miss "orientation: [$macro getName] ($master) is turned [$macro getOrient]"
  }
}
if {[dict exists $targets slices]} {
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  dict for {name orient} [dict get $targets slices] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      miss "orientation: no partition $name"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      miss "orientation: $name is [$inst getOrient], not $orient"
    }

    # box-test edge
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[string match bt_* [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
      }
    }
    if {!$count || ($sum / $count - $middle) * ($middle - $die_middle) <= 0} {
      miss "orientation: the box-test edge of $name faces the spine"
    }
  }
}

# channels
# Each row of partitions is measured from the die edge, across the channel
# between them, to the other edge.
if {[dict exists $targets channel]} {
  set limit [dict get $targets channel]
  set rows [dict create]
  foreach inst [instances_of [lindex $block_views 0]] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {bottom row} $rows {
    set edge [$die xMin]
    set last "the west edge"
    foreach item [lsort -integer -index 0 $row] {
      lassign $item left right name
      set gap [microns [expr {$left - $edge}]]
      if {$gap > $limit} {
        miss [format "channels: %.3f um between %s and %s, over %g um" $gap $last $name $limit]
      }
      set edge $right
      set last $name
    }
    set gap [microns [expr {[$die xMax] - $edge}]]
    if {$gap > $limit} {
      miss [format "channels: %.3f um between %s and the east edge, over %g um" $gap $last $limit]
    }
  }
}

# scan chains
# A chain passes the buffers and inverter pairs that repair puts in.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend loads [list flop $iterm]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend loads [list partition $iterm]
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_names {loads} {
  lmap load $loads {
    lassign $load kind object
    expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}
  }
}

set chain_target [dict get $targets chains]
if {[llength $scan_ports] != $chain_target} {
  miss "settings: [llength $scan_ports] scan ports, not $chain_target"
}
set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
if {$step >= 2 && [llength $plain]} {
  miss "scan: [llength $plain] plain flops or latches left: [lrange $plain 0 2]"
}

set lengths {}
set passing 0
if {$step >= 4} {
  set on_chain [dict create]
  set ends {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]

    # chains through a partition
    if {$port ni $scan_ports} {
      lassign [lindex $loads 0] kind iterm
      if {[llength $loads] != 1 || $kind ne "partition"} {
        miss "scan: scan_in\[$port\] is no scan port of the settings and feeds no chain of a partition: [load_names $loads]"
        continue
      }
      set inst [$iterm getInst]
      set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
      set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
      if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port"} {
        miss "scan: [$inst getName]/$pin reaches [llength $loads] scan outputs, not one: [load_names $loads]"
        continue
      }
      lappend ends [[lindex $loads 0 1] getName]
      incr passing
      continue
    }

    # own chains
    set length 0
    while 1 {
      if {[llength $loads] != 1} {
        miss "scan: chain $port meets [llength $loads] scan loads after $length flops: [load_names [lrange $loads 0 2]]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        lappend ends [$object getName]
        break
      }
      if {$kind eq "partition"} {
        miss "scan: chain $port runs into [[$object getInst] getName]"
        break
      }
      set inst [$object getInst]
      if {[dict exists $on_chain [$inst getName]]} {
        miss "scan: chain $port meets [$inst getName] a second time"
        break
      }
      dict set on_chain [$inst getName] $port
      incr length
      set net [output_net $inst]
      set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    }
    lappend lengths $length
    if {$length > $chain_limit} {
      miss "scan: chain $port has $length flops, over $chain_limit"
    }
  }
  if {[llength $lengths] != $chain_target} {
    miss "scan: [llength $lengths] chains of its own, not $chain_target"
  }
  foreach name [lsort $ends] next [lrange [lsort $ends] 1 end] {
    if {$name eq $next} {
      miss "scan: two chains end at $name"
    }
  }
  set loose {}
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    miss "scan: [llength $loose] scan flops on no chain: [lrange $loose 0 2]"
  }
}

# spare cells
# Every input of a spare is tied low, every output is open and the cell is
# kept from repair, flops from the clock tree on. An ECO level may use
# spares: a used one drives a net and is no longer kept from repair.
set spares {}
set spare_area 0.0
set spare_groups {}
set spares_used 0
foreach inst $cells {
  if {![string match spare_* [$inst getName]]} continue
  lappend spares $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  regexp {^spare_([a-z]+_\d+)_} [$inst getName] -> group
  dict incr spare_groups $group
  if {[string match TIELO* [$master getName]]} continue
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven 1
    }
  }
  if {$driven && [info exists base_design]} {
    incr spares_used
    if {[$inst isDoNotTouch]} {
      miss "spares: [$inst getName] is used and still kept from repair"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        miss "spares: [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] ne "INPUT"} {
      if {$net ne "NULL"} {
        miss "spares: [$inst getName]/[$mterm getName] drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      miss "spares: [$inst getName]/[$mterm getName] is open"
    } elseif {[$mterm getName] eq "CLK" && [string match SDF* [$master getName]]} {
      if {[$net getSigType] ne "CLOCK" && $step >= 6} {
        miss "spares: [$inst getName] is clocked by [$net getName], off the tree"
      }
    } elseif {![string match spare_*_low_* [$net getName]]} {
      miss "spares: [$inst getName]/[$mterm getName] is on [$net getName], not a spare tie"
    }
  }
  if {![$inst isDoNotTouch] && ($step >= 6 || ![string match SDF* [$master getName]])} {
    miss "spares: [$inst getName] is not kept from repair"
  }
}
if {$step >= 3 && [dict size $spare_groups] != [dict get $targets spare_groups]} {
  miss "spares: [dict size $spare_groups] groups, not [dict get $targets spare_groups]"
}

# routing layers
# The router takes its top layer from top_signal_layer of the settings. The
# database keeps a bound only from global routing on, so before that the
# pins and the grid stand for it.
proc level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

proc layer_name {level} {
  expr {$level > 0 ? [[[[ord::get_db] getTech] findRoutingLayer $level] getName] : "unset"}
}

set signal_layer [dict get $targets signal_layer]
set supply_layer [dict get $targets supply_layer]
if {![info exists top_signal_layer]} {
  set top_signal_layer unset
} elseif {[level $top_signal_layer] > [level $signal_layer]} {
  miss "settings: top_signal_layer $top_signal_layer is above $signal_layer"
}
if {[$block getMaxRoutingLayer] > [level $signal_layer]} {
  miss "layers: signal routing reaches [layer_name [$block getMaxRoutingLayer]], above $signal_layer"
}
if {[$block getMaxLayerForClock] > [level $signal_layer]} {
  miss "layers: clock routing reaches [layer_name [$block getMaxLayerForClock]], above $signal_layer"
}
set pin_layers [dict create]
set supply_layers [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply_layers $layer [$bterm getName]
      } else {
        dict lappend pin_layers $layer [$bterm getName]
      }
    }
  }
}
dict for {layer names} $pin_layers {
  if {[level $layer] > [level $signal_layer] || ([dict exists $targets pin_layer] && $layer ne [dict get $targets pin_layer])} {
    miss "layers: [llength $names] signal pins on $layer: [lrange $names 0 4]"
  }
}
dict for {layer names} $supply_layers {
  if {$layer ne $supply_layer} {
    miss "layers: supply pins on $layer, not $supply_layer: [lsort -unique $names]"
  }
}
if {![dict size $supply_layers]} {
  miss "layers: no supply pins"
}

set highest [expr {max([level $signal_layer], [level $supply_layer])}]
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $highest} {
        lappend grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
foreach layer [lsort -unique $grid_layers] {
  miss "layers: the power grid has straps on $layer"
}

set routed 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  incr routed
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [level $signal_layer]} {
      miss "layers: net [$net getName] is routed on [[$shape getTechLayer] getName], above $signal_layer"
      break
    }
  }
}

# summary
puts [format "utilization     %.1f%% (%d cells, %d macros)" $utilization [llength $cells] [llength $macros]]
if {[dict exists $targets utilization]} {
  lassign [dict get $targets utilization] low high
  puts [format "                %g%% to %g%% from 5_detail_place on" [expr {100 * $low}] [expr {100 * $high}]]
}
if {[dict exists $targets final_utilization]} {
  lassign [dict get $targets final_utilization] low high
  puts [format "                %g%% to %g%% on the final database" [expr {100 * $low}] [expr {100 * $high}]]
}
if {[dict exists $targets channel]} {
  puts "channels        at most [dict get $targets channel] um in each row of partitions"
}
if {$step < 5} {
  puts "keep-out        $macro_halo um around every macro, rows only ($unlegalized cells of global placement inside)"
} else {
  puts "keep-out        $macro_halo um around every macro"
}
puts "pins by edge    $sides"
puts "signal pins     [dict keys $pin_layers], supply pins [dict keys $supply_layers]"
puts "routing         top_signal_layer $top_signal_layer, database bound [layer_name [$block getMaxRoutingLayer]]\
  (clock [layer_name [$block getMaxLayerForClock]]), $routed routed nets"
if {$step >= 4} {
  puts "scan chains     [llength $lengths] of [join $lengths {, }] flops, $passing through partitions, [llength $scan_flops] scan flops"
} else {
  puts "scan chains     not stitched before 4_scan_stitch, [llength $scan_flops] scan flops"
}
set logic_cells 0
foreach inst $cells {
  if {![regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [[$inst getMaster] getType]]} {
    incr logic_cells
  }
}
puts [format "spare cells     %d in %d groups, %.2f um2 (%.3f%% of the core, %.2f%% of %d placed cells), %d used" \
  [llength $spares] [dict size $spare_groups] $spare_area \
  [expr {100 * $spare_area / ([microns [$core dx]] * [microns [$core dy]])}] \
  [expr {100.0 * [llength $spares] / max(1, $logic_cells)}] $logic_cells $spares_used]
foreach text $misses {
  puts "MISS $text"
}
if {[llength $misses]} {
  error "$stage of $design: [llength $misses] targets missed"
}
puts "$stage of $design: targets met"
