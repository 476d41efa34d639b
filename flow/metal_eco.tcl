if {![info exists env(ECO)] || ![regexp {^[a-z][a-z0-9]*$} $env(ECO)]} {
  error "metal_eco: ECO must name the change in lower case, such as eco2"
}
set eco $env(ECO)
source [file join [file dirname [info script]] common.tcl]

# The ECO's level is the top with spares wired in, so it keeps the top's
# settings and writes to a folder of its own.
set results $build/${design}_$eco/layout
file mkdir $results

if {[info exists env(START)]} {
  set start [file normalize $env(START)]
} else {
  set start $build/$design/layout/final.odb
}
set start_def [file rootname $start].def
if {![info exists env(CONNECTIONS)]} {
  error "metal_eco: CONNECTIONS names no file of connections"
}
set connections [file normalize $env(CONNECTIONS)]
foreach path [list $start $start_def $connections] {
  if {![file exists $path]} {
    error "metal_eco: $path is missing"
  }
}
if {![info exists env(WIRING_CHECK)]} {
  error "metal_eco: WIRING_CHECK names no check of the wiring"
}

# slow and fast corners
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
foreach block_view $block_views {
  read_lef $build/$block_view/views/$block_view.lef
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
  foreach block_view $block_views {
    read_liberty -corner $corner $build/$block_view/views/${block_view}_$corner.lib
  }
}
read_db $start

# The start's own SDC is read back where it exists. Read with two corners
# loaded, the source constraints took another register as the reference of
# the port budgets.
set ::clock_tree_built 1
set start_sdc [file rootname $start].sdc
if {[file exists $start_sdc]} {
  read_sdc $start_sdc
} else {
  read_sdc $root/constraints/$design.sdc
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# connections
# A name is looked up as given, then with its brackets escaped as the
# database keeps them.
proc find_object {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    set object [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

set edits {}
set new_nets {}
set spares {}
set pins_seen {}
set handle [open $connections]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trimright $line "\r"]
  if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    error "$connections:$number: expected instance, pin and net separated by tabs"
  }
  lassign [lmap field $fields {string trim $field}] inst_name pin_name net_name
  set where "$connections:$number"
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    error "$where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "$where: $inst_name has no signal pin $pin_name"
  }
  if {[dict exists $pins_seen $iterm]} {
    error "$where: $inst_name/$pin_name was moved on line [dict get $pins_seen $iterm] already"
  }
  dict set pins_seen $iterm $number
  if {[find_object Net $net_name] eq "NULL"} {
    if {![string match ${eco}_* $net_name]} {
      error "$where: no net $net_name, and a new net must start with ${eco}_"
    }
    dict set new_nets $net_name 1
  }
  set name [$inst getName]
  if {[regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9_]+)_([0-9]+)$} $name -> region group kind index]} {
    dict set spares $name [list $region $kind]
  } elseif {[$inst isDoNotTouch]} {
    error "$where: $inst_name is dont_touch and no spare"
  }
  lappend edits [list $iterm $net_name]
}
close $handle
if {![llength $edits]} {
  error "metal_eco: $connections moves no pin"
}

# changed nets
set changed {}
foreach edit $edits {
  lassign $edit iterm net_name
  set old [$iterm getNet]
  set net [find_object Net $net_name]
  set new_name [expr {$net eq "NULL" ? $net_name : [$net getName]}]
  if {$old ne "NULL" && [$old getName] eq $new_name} continue
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
  }
  dict set changed $new_name 1
}
set changed [dict keys $changed]
if {![llength $changed]} {
  error "metal_eco: $connections leaves every pin where it is"
}

proc tied_inputs {inst} {
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      lappend tied [[$iterm getMTerm] getName]
    }
  }
  return $tied
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc net_state {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return {0 0.0}
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  list [llength [$net getITerms]] $length
}

set spares_free {}
foreach name [dict keys $spares] {
  dict set spares_free $name [spare_free [$block findInst $name]]
}
set before {}
foreach name $changed {
  dict set before $name [net_state $name]
}
set cell_count [llength [$block getInsts]]
set start_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]

# timing before
proc extract {name} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

proc worst_through {name delay corner} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} {
    return {}
  }
  set worst {}
  foreach end [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc timing_of {names} {
  set result {}
  dict set result limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  dict set result violators [sta::redirect_string_end]
  foreach corner {slow fast} {
    dict set result design $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    foreach name $names {
      dict set result $name $corner [list [worst_through $name max $corner] [worst_through $name min $corner]]
    }
  }
  return $result
}

# This extraction leaves the start's wiring as it is: a DEF written after it
# was the same to the byte as the one written before.
extract eco_start
set timing_before [timing_of $changed]

# wiring by layer
# A wire's shapes as {layer x1 y1 x2 y2}, a via as the boxes of its metal
# on the layers above and below the cut.
proc wire_boxes {net} {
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
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# the layers of a net's wire, cuts included
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  dict keys $layers
}

# the spacing that a net asks on each routing layer: its non-default rule's
# where that is wider, else the layer's own
proc layer_spacings {} {
  set spacing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set spacing [$layer getName] [$layer getSpacing]
    }
  }
  return $spacing
}

proc rule_spacings {net} {
  global least_spacing
  set spacing $least_spacing
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return $spacing
  }
  foreach layer_rule [$rule getLayerRules] {
    set name [[$layer_rule getLayer] getName]
    if {[dict exists $spacing $name] && [$layer_rule getSpacing] > [dict get $spacing $name]} {
      dict set spacing $name [$layer_rule getSpacing]
    }
  }
  return $spacing
}

set least_spacing [layer_spacings]

# held nets
# The router moves the wires of neighbours to make room, whatever their
# wire type or dont_touch. Every net that a round leaves alone is therefore
# shown to it as a special net whose shapes are fixed, and gets its own wire
# back after the route. The wire is detached and attached again, not
# rebuilt, so it keeps every point, via and patch as it was.
# A special net's non-default rule is not read by the router, so a new wire
# could pass a clock root at the layer's least spacing. A held net with a
# wider rule is therefore shown with each shape above M1 widened on every
# side by the rule's spacing less the layer's. The widened shape may ask
# more spacing of its own, so a new wire keeps at least the rule. M1 keeps
# its shapes, because the router draws there only the vias onto pins.
proc hold_nets {routed} {
  global least_spacing
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set skip {}
  foreach name $routed {
    dict set skip $name 1
  }
  set held {}
  set widened 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set margins {}
      if {[$net getNonDefaultRule] ne "NULL"} {
        dict for {name spacing} [rule_spacings $net] {
          set margin [expr {$spacing - [dict get $least_spacing $name]}]
          if {$margin > 0 && $name ne "M1"} {
            dict set margins $name $margin
          }
        }
        foreach box [wire_boxes $net] {
          lassign $box name x1 y1 x2 y2
          if {![dict exists $margins $name]} continue
          set margin [dict get $margins $name]
          odb::dbSBox_create $swire [$tech findLayer $name] \
            [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
            [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}] NONE
          incr widened
        }
      }
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "metal_eco: [llength $held] nets held, $widened shapes widened to their rules"
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# the router's violations of a round's nets
# A violation among held nets alone comes from the widened shapes of the
# rules and is only counted. drt::check_drc judges the real wiring after
# the last round.
proc round_violations {report routed} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set ours 0
  set others 0
  set nets {}
  foreach block [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*} $text] {
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $block] {
      if {$name in $routed} {
        dict set nets $name 1
        set named 1
      }
    }
    if {$named} {
      incr ours
    } else {
      incr others
    }
  }
  if {$ours + $others != [regexp -all {violation type} $text]} {
    error "$report: a violation without its sources"
  }
  list $ours $others [dict keys $nets]
}

# edits
# dont_touch comes off the spares that are taken. The database refuses to
# move a pin of a dont_touch cell or net (ODB-0370, ODB-0372), so the tie
# nets lose theirs only while they are rewired and routed.
set route_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq "M2" || [llength $route_layers]} {
    lappend route_layers [$layer getName]
  }
  if {[$layer getName] eq $top_signal_layer} break
}
set_routing_layers -signal M2-[lindex $route_layers 1]
global_route -start_incremental
foreach name [dict keys $spares] {
  [$block findInst $name] setDoNotTouch 0
}
set dont_touch_nets {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend dont_touch_nets $name
  }
}
foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
foreach edit $edits {
  lassign $edit iterm net_name
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_object Net $net_name]
}

# rounds of routing
# The changed nets are routed on M2 and M3 first, so that the change costs
# as few masks as it can. A net that a round leaves with a violation or an
# antenna is routed again in the next round, with one more layer on top,
# while the nets already routed are held with the rest of the design. Every
# changed net is routed anew: the router did so in trials even where a net
# kept its wire and only gained a pin, so the layers of its old wire change
# as well. Antennas are cured by bridges and layer changes only, because a
# diode would be a new cell.
set old_layers {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach layer [wire_layers $net] {
    dict set old_layers $layer 1
  }
}

set rounds {}
set routed $changed
set top_index 1
while {1} {
  set round [expr {[llength $rounds] + 1}]
  set top [lindex $route_layers $top_index]

  # A later round starts the global route anew on its wider range. Each net
  # of the round is taken off a pin and put back, so that the global router
  # counts it as changed.
  set_routing_layers -signal M2-$top
  if {$round > 1} {
    global_route -start_incremental
    foreach name $routed {
      set net [$block findNet $name]
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  puts "metal_eco: round $round, [llength $routed] nets on M2 to $top"
  set held [hold_nets $routed]
  set report $results/9_eco.round$round.drc.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top -bridge_antennas -output_drc $report -verbose 1
  release_nets $held

  lassign [round_violations $report $routed] violations held_violations named
  set failed {}
  foreach name $routed {
    if {$name in $named || [check_antennas -net $name]} {
      lappend failed $name
    }
  }
  lappend rounds [list $round $top [llength $routed] $violations $held_violations [llength $failed]]
  puts "metal_eco: round $round left $violations violations on [llength $failed] nets,\
    $held_violations among held nets"
  if {![llength $failed]} break
  if {$top_index == [llength $route_layers] - 1} {
    error "round $round: [llength $failed] nets still fail on M2 to $top, first [lindex $failed 0]"
  }
  incr top_index
  set routed $failed
}
set new_layers {}
foreach name $changed {
  foreach layer [wire_layers [$block findNet $name]] {
    dict set new_layers $layer 1
  }
}
$block setMinRoutingLayer [lindex $start_layers 0]
$block setMaxRoutingLayer [lindex $start_layers 1]

# checks
drt::check_drc -output_file $results/9_eco.check_drc.rpt
set report [open $results/9_eco.check_drc.rpt]
set drc_violations [regexp -all {violation type} [read $report]]
close $report
if {$drc_violations} {
  error "drt::check_drc: $drc_violations violations in $results/9_eco.check_drc.rpt"
}
set wiring_faults [eval $env(WIRING_CHECK)]
if {$wiring_faults} {
  error "wiring: $wiring_faults faults"
}
set antennas [check_antennas -report_file $results/9_eco.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations in $results/9_eco.antenna.rpt"
}
if {[llength [$block getInsts]] != $cell_count} {
  error "metal_eco: the design has [llength [$block getInsts]] cells against $cell_count at the start"
}

foreach name $dont_touch_nets {
  [$block findNet $name] setDoNotTouch 1
}

# spacing to other nets
# Every shape of a changed net against every other signal or clock net's
# wiring on its layer, at the spacing of the wider rule of the two. The
# layer's rules beyond its least spacing are the router's and
# drt::check_drc's.
proc close_places {changed} {
  global least_spacing
  set block [ord::get_db_block]
  set reach 0
  foreach spacing [dict values $least_spacing] {
    set reach [expr {max($reach, 2 * $spacing)}]
  }
  set mine {}
  foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set mine $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [wire_boxes $net] [rule_spacings $net]]
  }
  set places {}
  foreach other [$block getNets] {
    if {[$other isSpecial]} continue
    set wire [$other getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set other_name [$other getName]
    set other_boxes {}
    dict for {name entry} $mine {
      if {$name eq $other_name || ([dict exists $mine $other_name] && $other_name < $name)} continue
      lassign $entry x1 y1 x2 y2 boxes spacing
      if {[$box xMin] > $x2 + $reach || [$box xMax] < $x1 - $reach
          || [$box yMin] > $y2 + $reach || [$box yMax] < $y1 - $reach} continue
      if {![llength $other_boxes]} {
        set other_boxes [wire_boxes $other]
        set other_spacing [rule_spacings $other]
      }
      foreach theirs $other_boxes {
        lassign $theirs layer u1 v1 u2 v2
        if {$u1 > $x2 + $reach || $u2 < $x1 - $reach || $v1 > $y2 + $reach || $v2 < $y1 - $reach} continue
        set rule [expr {max([dict get $spacing $layer], [dict get $other_spacing $layer])}]
        foreach ours $boxes {
          lassign $ours our_layer a1 b1 a2 b2
          if {$our_layer ne $layer} continue
          set dx [expr {max(0, max($a1, $u1) - min($a2, $u2))}]
          set dy [expr {max(0, max($b1, $v1) - min($b2, $v2))}]
          set gap [expr {hypot($dx, $dy)}]
          if {$gap < $rule} {
            set x [expr {(max($a1, $u1) + min($a2, $u2)) / 2}]
            set y [expr {(max($b1, $v1) + min($b2, $v2)) / 2}]
            lappend places [list $name $other_name $layer [microns $x] [microns $y] [microns [expr {round($gap)}]] \
              [microns $rule]]
          }
        }
      }
    }
  }
  return $places
}

# With SPACING_FAULT set, the first changed net's wire is replaced by one
# segment at the layer's least spacing beside a shape of a net with a wider
# rule, on which the check below must fail.
if {[info exists env(SPACING_FAULT)]} {
  set victim [$block findNet [lindex $changed 0]]
  set fault {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getName] in $changed} continue
    set spacing [rule_spacings $net]
    foreach box [wire_boxes $net] {
      lassign $box name x1 y1 x2 y2
      if {$name eq "M1" || [dict get $spacing $name] <= [dict get $least_spacing $name]} continue
      if {$x2 - $x1 >= 1000 && $y2 - $y1 < $x2 - $x1} {
        set layer [$tech findLayer $name]
        set y [expr {$y2 + [dict get $least_spacing $name] + [$layer getWidth] / 2}]
        set fault [list $layer $x1 $y [expr {$x1 + 500}] $y [$net getName]]
        break
      }
    }
    if {[llength $fault]} break
  }
  if {![llength $fault]} {
    error "SPACING_FAULT: no horizontal shape of 1 um under a wider rule"
  }
  lassign $fault layer x1 y x2 y neighbour
  if {[$victim getWire] ne "NULL"} {
    odb::dbWire_destroy [$victim getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $victim]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y
  $encoder addPoint $x2 $y
  $encoder end
  puts "SPACING_FAULT: [$victim getName] on [$layer getName] at the least spacing beside $neighbour"
}

set close [close_places $changed]
set handle [open $results/9_eco.spacing.rpt w]
puts $handle [format "%-30s %-34s %-5s %10s %10s %8s %8s" "changed net" "other net" layer "x (um)" "y (um)" "gap (um)" "rule (um)"]
foreach place $close {
  puts $handle [format "%-30s %-34s %-5s %10.3f %10.3f %8.3f %8.3f" {*}$place]
}
close $handle
if {[llength $close]} {
  error "[llength $close] places where a changed net is closer to another net than their rules ask,\
    first [lrange [lindex $close 0] 0 2], in $results/9_eco.spacing.rpt"
}
puts "metal_eco: no changed net closer to another net than their rules ask"
set after {}
foreach name $changed {
  dict set after $name [net_state $name]
}
set spares_tied {}
foreach name [dict keys $spares] {
  dict set spares_tied $name [tied_inputs [$block findInst $name]]
}

# save
# The database is saved ahead of extraction, which may drop the router's
# patches. The final files are taken back if the layers fail below.
save_stage 9_eco
save_stage final
set physical {}
foreach master [$block getMasters] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $results/final.v

# A metal-only change keeps the constraints, so the start's SDC is copied.
# Written from this session, with both corners loaded, it would name the
# slow library in every set_driving_cell.
if {[file exists $start_sdc]} {
  set source [open $start_sdc]
  set target [open $results/final.sdc w]
  fcopy $source $target
  close $source
  close $target
} else {
  write_sdc $results/final.sdc
}

# layers against the start
set handle [open $results/eco.nets w]
puts $handle [join $changed "\n"]
close $handle
file delete $results/eco_layers.txt
set layers_failed [catch {
  exec python3 $root/scripts/eco_layers.py --nets $results/eco.nets $start_def $results/final.def \
    > $results/eco_layers.txt 2>@1
}]
if {![file exists $results/eco_layers.txt]} {
  error "eco_layers: no output in $results/eco_layers.txt"
}
set masks {}
set handle [open $results/eco_layers.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+(routing|cut)\s.*\s(changed|FAULT)$} $line -> name kind verdict]} {
    lappend masks $name
  }
}
close $handle

# timing after
extract 9_eco
set timing_after [timing_of $changed]

# report
proc slack_text {entry} {
  if {$entry eq ""} {
    return "-"
  }
  format %.1f [lindex $entry 0]
}

set handle [open $results/eco.txt w]
puts $handle "Metal-only ECO $eco of $design"
puts $handle ""
puts $handle "start        $start"
puts $handle "connections  $connections ([llength $edits] pins moved)"
puts $handle "cells        $cell_count at the start and after the route"
puts $handle "method       [llength $changed] changed nets routed in [llength $rounds] rounds, the other nets held as special nets"
puts $handle "checks       router 0 on the changed nets and drt::check_drc $drc_violations violations at the end,"
puts $handle "             the router's wiring check $wiring_faults faults, check_antennas $antennas violations"
puts $handle "masks        [llength $masks] changed: [join $masks {, }]"
puts $handle "             new wire on [join [lsort [dict keys $new_layers]] {, }]; the old wire of the changed nets"
puts $handle "             lay on [join [lsort [dict keys $old_layers]] {, }]"
puts $handle ""

puts $handle "Routing rounds"
puts $handle ""
puts $handle "The router's violations of the round's nets, and those among held nets alone, which come"
puts $handle "from the shapes widened to the non-default rules."
puts $handle ""
puts $handle [format "%5s %-10s %6s %11s %11s %12s" round layers nets violations "among held" "nets failed"]
foreach entry $rounds {
  lassign $entry round top count violations held_violations failed
  puts $handle [format "%5d %-10s %6d %11d %11d %12d" $round "M2 to $top" $count $violations $held_violations $failed]
}
puts $handle ""

puts $handle "Spacing to other nets"
puts $handle ""
puts $handle "[llength $close] places where a changed net's shape is closer to another net's wiring"
puts $handle "than the wider of the two nets' rules asks (non-default or the layer's least)."
if {[llength $close]} {
  puts $handle ""
  puts $handle [format "%-30s %-34s %-5s %10s %10s %8s %8s" "changed net" "other net" layer "x (um)" "y (um)" "gap (um)" "rule (um)"]
  foreach place $close {
    puts $handle [format "%-30s %-34s %-5s %10.3f %10.3f %8.3f %8.3f" {*}$place]
  }
}
puts $handle ""

puts $handle "Spares used"
puts $handle ""
set counts {}
dict for {name entry} $spares {
  dict incr counts [join $entry " "]
}
puts $handle [format "%-10s %-11s %5s" region kind count]
foreach key [lsort [dict keys $counts]] {
  lassign $key region kind
  puts $handle [format "%-10s %-11s %5d" $region $kind [dict get $counts $key]]
}
puts $handle ""
puts $handle [format "%-36s %-18s %s" instance "free at the start" "inputs still tied low"]
foreach name [lsort [dict keys $spares]] {
  set tied [dict get $spares_tied $name]
  puts $handle [format "%-36s %-18s %s" $name [expr {[dict get $spares_free $name] ? "yes" : "no"}] \
    [expr {[llength $tied] ? [join $tied " "] : "none"}]]
}
puts $handle ""

puts $handle "Nets rerouted"
puts $handle ""
puts $handle [format "%-40s %6s %6s %12s %12s" net "pins" "pins" "wire (um)" "wire (um)"]
puts $handle [format "%-40s %6s %6s %12s %12s" "" before after before after]
set total_before 0.0
set total_after 0.0
foreach name $changed {
  lassign [dict get $before $name] pins_before length_before
  lassign [dict get $after $name] pins_after length_after
  set total_before [expr {$total_before + $length_before}]
  set total_after [expr {$total_after + $length_after}]
  puts $handle [format "%-40s %6d %6d %12.3f %12.3f" $name $pins_before $pins_after $length_before $length_after]
}
puts $handle [format "%-40s %6s %6s %12.3f %12.3f" "[llength $changed] nets" "" "" $total_before $total_after]
puts $handle ""

puts $handle "Layers against the start"
puts $handle ""
set layers [open $results/eco_layers.txt]
puts -nonewline $handle [read $layers]
close $layers
puts $handle ""

puts $handle "Limits"
puts $handle ""
lassign [dict get $timing_before limits] slews_before loads_before
lassign [dict get $timing_after limits] slews_after loads_after
puts $handle [format "%-28s %6s %6s" "" before after]
puts $handle [format "%-28s %6d %6d" "pins over the slew limit" $slews_before $slews_after]
puts $handle [format "%-28s %6d %6d" "pins over the load limit" $loads_before $loads_after]
if {$slews_after || $loads_after} {
  puts $handle ""
  puts $handle [string trim [dict get $timing_after violators]]
}
puts $handle ""

puts $handle "Slack through the changed nets (ps, worst path through each net)"
puts $handle ""
puts $handle [format "%-40s %-6s %9s %9s %9s %9s  %s" net corner "setup" "setup" "hold" "hold" "endpoint of the worst setup path after"]
puts $handle [format "%-40s %-6s %9s %9s %9s %9s" "" "" before after before after]
foreach name [concat design $changed] {
  foreach corner {slow fast} {
    set label [dict get {slow SS fast FF} $corner]
    lassign [dict get $timing_before $name $corner] setup_before hold_before
    lassign [dict get $timing_after $name $corner] setup_after hold_after
    if {$name eq "design"} {
      puts $handle [format "%-40s %-6s %9.1f %9.1f %9.1f %9.1f  %s" "whole design" $label \
        $setup_before $setup_after $hold_before $hold_after ""]
      continue
    }
    puts $handle [format "%-40s %-6s %9s %9s %9s %9s  %s" $name $label \
      [slack_text $setup_before] [slack_text $setup_after] [slack_text $hold_before] [slack_text $hold_after] \
      [lindex $setup_after 1]]
  }
}
close $handle

if {$layers_failed} {
  foreach suffix {odb def v sdc} {
    file delete $results/final.$suffix
  }
  error "eco_layers: no pass, see $results/eco_layers.txt"
}
puts "metal_eco: [llength $changed] nets rerouted in [llength $rounds] rounds on [join $masks { }],\
  report in $results/eco.txt"
