if {![info exists env(DESIGN)]} {
  set env(DESIGN) node_addresser_eco1
}
source [file join [file dirname [info script]] common.tcl]

if {[info exists env(START)]} {
  set start [file normalize $env(START)]
} else {
  set start $build/$base_design/layout/final.odb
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
  read_sdc $root/constraints/$base_design.sdc
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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
    if {![string match eco1_* $net_name]} {
      error "$where: no net $net_name, and a new net must start with eco1_"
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

# edits
# dont_touch comes off the spares that are taken. The database refuses to
# move a pin of a dont_touch cell or net (ODB-0370, ODB-0372), so the tie
# nets lose theirs only while they are rewired and routed.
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
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# held nets
# The router moves the wires of neighbours to make room, whatever their
# wire type or dont_touch. Every net that the ECO leaves alone is therefore
# shown to it as a special net whose shapes are fixed, and gets its own wire
# back after the route. The wire is detached and attached again, not
# rebuilt, so it keeps every point, via and patch as it was.
proc hold_nets {changed} {
  set block [ord::get_db_block]
  set skip {}
  foreach name $changed {
    dict set skip $name 1
  }
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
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

set held [hold_nets $changed]
puts "metal_eco: [llength $held] nets held as special nets"

# routing
# Antennas are cured by bridges and layer changes only, because a diode
# would be a new cell.
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -bridge_antennas \
  -output_drc $results/9_eco.drc.rpt -verbose 1
release_nets $held

# checks
set report [open $results/9_eco.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
  error "$violations router violations left in $results/9_eco.drc.rpt"
}
drt::check_drc -output_file $results/9_eco.check_drc.rpt
set report [open $results/9_eco.check_drc.rpt]
set drc_violations [regexp -all {violation type} [read $report]]
close $report
if {$drc_violations} {
  error "drt::check_drc: $drc_violations violations in $results/9_eco.check_drc.rpt"
}
set wiring_faults [check_wiring -verbose]
if {$wiring_faults} {
  error "check_wiring: $wiring_faults faults"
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

# spacing to the clock roots
# A held net has no non-default rule while the changed nets are routed, so a
# new wire may pass a clock root at the layer's least spacing. Routing the
# changed nets at twice the spacing instead left 92 violations after three
# passes on two nets of some 240 um, and was stopped. The closer places are
# listed in the report, counting segments and patches but not via metal.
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
    if {[$shape isVia]} continue
    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

proc rule_spacing {net} {
  set spacing {}
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return $spacing
  }
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer_rule getSpacing] > [$layer getSpacing]} {
      dict set spacing [$layer getName] [$layer_rule getSpacing]
    }
  }
  return $spacing
}

proc close_to_rules {changed} {
  set block [ord::get_db_block]
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $changed && [$net getWire] ne "NULL"} {
      lappend ruled $net
    }
  }
  set places {}
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set box [[$net getWire] getBBox]
    foreach other $ruled {
      set other_box [[$other getWire] getBBox]
      if {[$other_box xMin] > [$box xMax] + 100 || [$other_box xMax] < [$box xMin] - 100
          || [$other_box yMin] > [$box yMax] + 100 || [$other_box yMax] < [$box yMin] - 100} continue
      set spacing [rule_spacing $other]
      set other_boxes [wire_boxes $other]
      foreach mine [wire_boxes $net] {
        lassign $mine layer x1 y1 x2 y2
        if {![dict exists $spacing $layer]} continue
        foreach theirs $other_boxes {
          lassign $theirs other_layer u1 v1 u2 v2
          if {$other_layer ne $layer} continue
          set dx [expr {max(0, max($x1, $u1) - min($x2, $u2))}]
          set dy [expr {max(0, max($y1, $v1) - min($y2, $v2))}]
          set gap [expr {hypot($dx, $dy)}]
          if {$gap > 0 && $gap < [dict get $spacing $layer]} {
            set x [expr {(max($x1, $u1) + min($x2, $u2)) / 2}]
            set y [expr {(max($y1, $v1) + min($y2, $v2)) / 2}]
            lappend places [list $name [$other getName] $layer [microns $x] [microns $y] [microns [expr {round($gap)}]]]
          }
        }
      }
    }
  }
  return $places
}

set rule_places [close_to_rules $changed]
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
# patches.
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
puts $handle "Metal-only ECO of $base_design"
puts $handle ""
puts $handle "start        $start"
puts $handle "connections  $connections ([llength $edits] pins moved)"
puts $handle "cells        $cell_count at the start and after the route"
puts $handle "method       [llength $changed] changed nets routed, [llength $held] other nets held as special nets"
puts $handle "checks       router $violations and drt::check_drc $drc_violations violations, check_wiring $wiring_faults faults,"
puts $handle "             check_antennas $antennas violations"
puts $handle ""

puts $handle "Spacing to nets with a non-default rule"
puts $handle ""
puts $handle "[llength $rule_places] pairs of shapes in which a new wire is closer to a net with a"
puts $handle "non-default rule than the rule asks. The layer's own spacing is kept everywhere."
if {[llength $rule_places]} {
  puts $handle ""
  puts $handle [format "%-30s %-34s %-5s %10s %10s %8s" "changed net" "net with a rule" layer "x (um)" "y (um)" "gap (um)"]
  foreach place $rule_places {
    puts $handle [format "%-30s %-34s %-5s %10.3f %10.3f %8.3f" {*}$place]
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
  error "eco_layers: no pass, see $results/eco_layers.txt"
}
puts "metal_eco: [llength $changed] nets rerouted, report in $results/eco.txt"
