set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists env(BUILD_DIR)]} {
  set build [file normalize $env(BUILD_DIR)]
} else {
  set build $root/build
}
if {[info exists env(FLOW_HOME)]} {
  set platform $env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set slice traversal_slice
set top node_addresser
set copies {u_slice0 u_slice1 u_slice2 u_slice3}
set results $build/timing_profile
file mkdir $results

proc require {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Sessions side by side write the same copies, so each is written under a
# name of its own and renamed, and no session reads a half-written file.
proc write_atomic {path text} {
  set channel [open $path.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.[pid] $path
}

proc first_line {path} {
  set channel [open [require $path]]
  set line [gets $channel]
  close $channel
  return $line
}

# per level: netlist and parasitics
# Sign-off's SPEF is used where sign-off's copy of the layout is the one in
# the build, else the layout is extracted with the flow's rules.
if {[info exists env(LEVEL)]} {
  set level $env(LEVEL)
  read_db [require $build/$level/layout/final.odb]

  set physical {}
  foreach master [[ord::get_db_block] getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $results/$level.v

  set signoff $build/signoff/$level
  set spef $signoff/parasitics/SS.spef
  set current 0
  if {[file readable $spef] && [file readable $signoff/layout/final.def]} {
    set current [expr {![catch {exec cmp -s $signoff/layout/final.def $build/$level/layout/final.def}]}]
  }
  set source [open $results/$level.source w]
  if {$current} {
    puts $source "$spef sign-off"
  } else {
    extract_parasitics -ext_model_file [require $platform/rcx_patterns.rules]
    write_spef $results/$level.spef
    puts $source "$results/$level.spef extracted"
  }
  close $source
  puts "$level SS parasitics: [first_line $results/$level.source]"
  exit 0
}

set view $env(VIEW)
set mode $env(MODE)
set period $env(PERIOD)
set corner SS
if {[info exists env(CORNER)]} {
  set corner $env(CORNER)
}
if {$view ni {slice top flat}} {
  error "view $view is none of slice, top, flat"
}
if {$mode ni {func capture}} {
  error "mode $mode is neither func nor capture"
}
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
set tag ${view}_${mode}_$period
if {$corner eq "FF"} {
  append tag _hold
}

# constraints at the period under study
# The committed SDC is read as it stands at its own core period. For any
# other period a copy is written here with core_period changed, and the
# port budgets, given as shares of it, follow.
set channel [open [require $root/constraints/common.sdc]]
set text [read $channel]
close $channel
if {[regexp -all -line {^set core_period (\d+)$} $text] != 1} {
  error "common.sdc: no single core_period"
}
# The SDC sets core_period, period and mode at global scope when it is read,
# so the committed period is kept under a name of its own.
regexp -line {^set core_period (\d+)$} $text -> committed_period
set level [dict get [list slice $slice top $top flat $top] $view]
if {$period == $committed_period} {
  set constraints $root/constraints
} else {
  set constraints $results/constraints_$period
  file mkdir $constraints
  regsub -line {^set core_period \d+$} $text "set core_period $period" text
  write_atomic $constraints/common.sdc $text
  foreach name [list $slice $top] {
    foreach suffix {"" _func _capture} {
      set channel [open [require $root/constraints/$name$suffix.sdc]]
      write_atomic $constraints/$name$suffix.sdc [read $channel]
      close $channel
    }
  }
}

# libraries
set srams {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
# The fast RVT corner has a second, later SIMPLE library. The first, as in
# the platform's own configuration, is read.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [require [lindex $found 0]]
  }
}
foreach sram $srams {
  read_liberty [require $platform/lib/NLDM/$sram.lib]
}

# design and parasitics
set parasitics {}
if {$view eq "flat"} {
  read_verilog [require $results/$slice.v]
  read_verilog [require $results/$top.v]
  link_design -hier $top
  foreach name [list $slice $top] {
    lassign [first_line $results/$name.source] spef origin
    dict set parasitics $name $origin
    if {$name eq $slice} {
      foreach copy $copies {
        read_spef -path $copy [require $spef]
      }
    } else {
      read_spef [require $spef]
    }
  }
} else {
  if {$view eq "top"} {
    read_liberty [require $build/$slice/views/${slice}_[dict get {SS slow FF fast} $corner].lib]
  }
  read_verilog [require $results/$level.v]
  link_design $level
  lassign [first_line $results/$level.source] spef origin
  dict set parasitics $level $origin
  read_spef [require $spef]
}

set ::clock_tree_built 1

# A port pattern of the SDC that matches nothing in this netlist only warns,
# so get_ports is wrapped while the SDC is read and every such pattern is
# written beside the summary.
rename get_ports profile_get_ports
set missing_ports {}
proc get_ports {args} {
  set found [profile_get_ports {*}$args]
  if {"-quiet" ni $args && "-of_objects" ni $args} {
    foreach pattern [lindex $args end] {
      if {![llength [profile_get_ports -quiet $pattern]]} {
        lappend ::missing_ports $pattern
      }
    }
  }
  return $found
}
read_sdc [require $constraints/${level}_$mode.sdc]
rename get_ports {}
rename profile_get_ports get_ports
if {$::core_period != $period} {
  error "the SDC gives a core period of $::core_period ps, not $period ps"
}
set channel [open $results/$tag.ports w]
puts $channel [lsort -unique $missing_ports]
close $channel

set_propagated_clock [all_clocks]

# Drivers without parasitics are allowed only on nets that load nothing,
# such as the unused carry outputs of full adders.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    puts "no parasitics on $name, which drives [get_full_name $net]"
  }
}
if {$unannotated} {
  error "$unannotated loaded nets without parasitics"
}

# path classes
# A class is a start and an end with bit and array indices stripped. The four
# slice copies count as one, and so do the box-test and primitive ports of
# the four slices.
proc strip {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[^\]]*\]} $name {} name
  regsub {^u_slice[0-3]/} $name {u_slice*/} name
  regsub {^(bt|prim)[0-3]_} $name {\1*_} name
  return $name
}

# unit and register of a start or end point
proc place {pin} {
  if {[get_property $pin is_port]} {
    return [list port [strip [get_full_name $pin]]]
  }
  set inst [$pin instance]
  set name [strip [get_full_name $inst]]
  set level ""
  if {[regexp {^(u_slice\*)/(.*)$} $name -> level name]} {
    append level /
  }
  set cell [get_property $inst ref_name]
  if {$cell eq $::slice} {
    return [list u_slice* [strip [get_property $pin name]]]
  }
  set parts [split $name .]
  set cut -1
  for {set i 0} {$i < [llength $parts] - 1} {incr i} {
    if {[string match u_* [lindex $parts $i]]} {
      set cut $i
    }
  }
  if {$cut < 0} {
    return [list ${level}top [join $parts .]]
  }
  list $level[join [lrange $parts 0 $cut] .] [join [lrange $parts $cut+1 end] .]
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# reference register of the port budgets
set at [lsearch -exact $::outside -reference_pin]
if {$at < 0} {
  error "the port budgets have no reference pin: $::outside"
}
set reference [lindex $::outside $at+1]
set reference_late [get_property $reference arrival_max_rise]

# the setup uncertainty of common.sdc
set uncertainty 30

proc profile {path_end} {
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set start [get_property $path_end startpoint]

  set launch ""
  set kind ""
  set input_delay ""
  set first_arrival [get_property [lindex $points 0] arrival]
  if {[get_property $first is_port]} {
    set latency $::reference_late
    set input_delay [expr {$first_arrival - $latency}]
    set launch_arc 0.0
    set kind in
  } else {
    set inst [$first instance]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "no single clock pin at [get_full_name $inst]"
    }
    set latency [get_property $clock_pin arrival_max_rise]
    set launch_arc [expr {$first_arrival - $latency}]
    set launch $inst
  }

  set cells $launch_arc
  set wires 0.0
  set depth {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      set before [lindex $previous 0]
      if {![get_property $pin is_port] && ![get_property $before is_port]
          && [$pin instance] eq [$before instance]} {
        set cells [expr {$cells + $step}]
        dict set depth [get_full_name [$pin instance]] 1
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  set depth [dict size $depth]

  set sram ""
  set start_place [place $first]
  if {$launch ne ""} {
    if {[string match fakeram* [get_property $launch ref_name]]} {
      set sram $launch_arc
    }
  }
  if {[get_property $last is_port]} {
    set kind [expr {$kind eq "in" ? "in-out" : "out"}]
  }

  set capture [ps [$path_end target_clk_delay]]
  set margin [ps [$path_end margin]]
  set slack [ps [$path_end slack]]
  set arrival [ps [$path_end data_arrival_time]]
  set required [ps [$path_end data_required_time]]
  set crpr [ps [$path_end check_crpr]]

  # The clock terms must give the timer's own required time.
  set clock_terms [expr {$::period + $capture - $::uncertainty + $crpr - $margin}]
  if {abs($clock_terms - $required) > 0.2} {
    error [format "%s: clock terms give %.1f ps, required %.1f ps" [get_full_name $last] $clock_terms $required]
  }

  # The parts must add up to the timer's own arrival time.
  set input_part [expr {$input_delay eq "" ? 0 : $input_delay}]
  set sum [expr {$latency + $input_part + $cells + $wires}]
  if {abs($sum - $arrival) > 0.2} {
    error [format "%s: parts add up to %.1f ps, arrival %.1f ps" [get_full_name $last] $sum $arrival]
  }

  dict create start [join $start_place " "] end [join [place $last] " "] \
    start_pin [get_full_name $start] end_pin [get_full_name $last] \
    slack $slack depth $depth cells $cells wires $wires launch_arc $launch_arc sram $sram \
    launch_latency $latency capture_latency $capture skew [expr {$capture - $latency}] crpr $crpr \
    margin $margin input_delay $input_delay kind $kind
}

proc class_of {path_end} {
  return "[join [place [get_property $path_end startpoint]] { }] -> [join [place [$path_end pin]] { }]"
}

# failing endpoints by class
# Each endpoint counts once, in the class of its worst path.
proc failing_by_class {delay tag} {
  set classes {}
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [ps [$path_end slack]]
    if {$slack >= 0} continue
    incr count
    set class [class_of $path_end]
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] number worst
      dict set classes $class [list [incr number] [expr {min($worst, $slack)}]]
    } else {
      dict set classes $class [list 1 $slack]
    }
  }
  set table [open $::results/$tag.failing.tsv w]
  puts $table [join {class count worst} "\t"]
  foreach entry [lsort -real -index 2 [lmap {class found} $classes {list $class {*}$found}]] {
    lassign $entry class number worst
    puts $table [format "%s\t%d\t%.1f" $class $number $worst]
  }
  close $table
  return $count
}

proc summary_line {text} {
  set summary [open $::results/$::tag.txt w]
  puts $summary $text
  close $summary
  puts $text
}

# hold at FF
# Only the worst hold slack, its total and the failing endpoints are taken
# here. The parasitics are those of the SS sessions, because the kit has one
# set of extraction rules.
if {$corner eq "FF"} {
  set hold [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  set failing [failing_by_class min $tag]
  summary_line [format "%s %s %d FF hold worst %.1f ps, TNS %.1f ps, %d failing endpoints, parasitics %s" \
    $view $mode $period $hold $hold_tns $failing [join [dict values $parasitics] {, }]]
  exit 0
}

# the worst path of each class
# Paths are taken worst first, a few to each endpoint, until ten classes are
# found, so a class whose paths all sit behind worse ones at every endpoint
# it reaches can be missed.
set wanted 10
set count 4000
while 1 {
  set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 3 \
    -unique_paths_to_endpoint -sort_by_slack]
  set worst {}
  foreach path_end $path_ends {
    set class [class_of $path_end]
    if {![dict exists $worst $class]} {
      dict set worst $class [list [ps [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [$path_end pin]]]
    }
  }
  if {[dict size $worst] >= $wanted || [llength $path_ends] < $count} {
    break
  }
  set count [expr {$count * 4}]
}
puts "$tag: [llength $path_ends] paths read, [dict size $worst] classes"

# the worst classes that an SRAM launches
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {![llength $macros]} {
  error "no SRAM found"
}
set sram_worst {}
foreach path_end [find_timing_paths -path_delay max -from $macros -group_path_count 6000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack] {
  set class [class_of $path_end]
  if {![dict exists $sram_worst $class]} {
    dict set sram_worst $class [list [ps [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [$path_end pin]]]
  }
}

# classes of the session at the core period, timed again at this one
set earlier {}
if {$period != $committed_period} {
  set channel [open [require $results/${view}_${mode}_$committed_period.tsv]]
  gets $channel heading
  set columns [split $heading "\t"]
  while {[gets $channel line] >= 0} {
    set row {}
    foreach column $columns value [split $line "\t"] {
      dict set row $column $value
    }
    if {![string match was* [dict get $row rank]]} {
      lappend earlier $row
    }
  }
  close $channel
}

set fields {rank class start end start_pin end_pin slack depth cells wires launch_arc sram
  launch_latency capture_latency skew crpr margin input_delay kind slvt_cells slvt_slack}
set table [open $results/$tag.tsv w]
puts $table [join [concat $fields same_pins_slack] "\t"]
set report [open $results/$tag.paths.rpt w]
set reported {}
puts $report "$tag: parasitics [join [dict values $parasitics] {, }], constraints $constraints"

# The cells between the two registers are put in SLVT, the path between the
# same pins is timed again, and the cells are put back. Loads move with the
# new input pins, so the figure is the path's alone.
proc slvt_trial {start end} {
  set path_end [lindex [find_timing_paths -path_delay max -from $start -to $end] 0]
  set points [get_property $path_end points]
  set ends {}
  foreach point [list [lindex $points 0] [lindex $points end]] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set swapped {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name in $ends || [dict exists $swapped $name]} continue
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem]} continue
    set faster [lindex [get_lib_cells -quiet */${stem}SL] 0]
    if {$faster eq ""} {
      error "no SLVT cell for $cell"
    }
    dict set swapped $name [list $inst $cell $faster]
  }
  set before [ps [$path_end slack]]
  foreach {name entry} $swapped {
    replace_cell [lindex $entry 0] [lindex $entry 2]
  }
  set after [ps [[lindex [find_timing_paths -path_delay max -from $start -to $end] 0] slack]]
  foreach {name entry} $swapped {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 1]] 0]
  }
  set again [ps [[lindex [find_timing_paths -path_delay max -from $start -to $end] 0] slack]]
  if {abs($again - $before) > 0.05} {
    error "$start to $end: $again ps after the SLVT trial, $before ps before"
  }
  list [dict size $swapped] $before $after
}


# Path objects of a long list go stale in this timer, so each path is found
# again by its two ends before it is taken apart.
proc write_row {table report rank class start end slack extra} {
  set path_end [lindex [find_timing_paths -path_delay max -from $start -to $end] 0]
  if {$path_end eq ""} {
    error "no path from $start to $end"
  }
  set row [profile $path_end]
  if {$slack ne "" && abs([dict get $row slack] - $slack) > 0.05} {
    error [format "%s to %s: %.2f ps found again, %.2f ps in the list" $start $end [dict get $row slack] $slack]
  }
  dict set row rank $rank
  dict set row class $class
  lassign [slvt_trial $start $end] count before after
  dict set row slvt_cells $count
  dict set row slvt_slack $after
  set values {}
  foreach field $::fields {
    set value [dict get $row $field]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.1f $value]
    }
    lappend values $value
  }
  lappend values $extra
  puts $table [join $values "\t"]
  lappend ::reported [list $rank $class $start $end]
  return $row
}

set rank 0
set ordered [lsort -real -index 1 [lmap {class found} $worst {list $class {*}$found}]]
foreach entry [lrange $ordered 0 [expr {$wanted - 1}]] {
  lassign $entry class slack start end
  write_row $table $report [incr rank] $class $start $end $slack ""
}
set rank 0
foreach entry [lrange [lsort -real -index 1 [lmap {class found} $sram_worst {list $class {*}$found}]] 0 2] {
  lassign $entry class slack start end
  write_row $table $report "sram [incr rank]" $class $start $end $slack ""
}

# The classes of the core period's list follow, each by its own worst path
# here and by the worst path between the same pins.
foreach row $earlier {
  set class [dict get $row class]
  set start [dict get $row start_pin]
  set end [dict get $row end_pin]
  set pair [lindex [find_timing_paths -path_delay max -from $start -to $end] 0]
  if {$pair eq ""} {
    error "no path from $start to $end at $period ps"
  }
  set same [format %.1f [ps [$pair slack]]]
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack start end
    write_row $table $report "was [dict get $row rank]" $class $start $end $slack $same
  } elseif {[dict exists $sram_worst $class]} {
    lassign [dict get $sram_worst $class] slack start end
    write_row $table $report "was [dict get $row rank]" $class $start $end $slack $same
  } else {
    write_row $table $report "was [dict get $row rank]" $class $start $end "" $same
  }
}
close $table

foreach entry $reported {
  lassign $entry rank class start end
  puts $report "\n$rank $class"
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {fanout} -digits 1
  }
  puts $report $text
}
close $report

set worst [worst_slack -max]
if {abs($worst - [lindex $ordered 0 1]) > 0.05} {
  error [format "worst slack %.1f ps, worst class %.1f ps" $worst [lindex $ordered 0 1]]
}
set failing [failing_by_class max $tag]
summary_line [format "%s %s %d %s worst %.1f ps, TNS %.1f ps, %d failing endpoints, parasitics %s" \
  $view $mode $period [get_full_name $reference] $worst [total_negative_slack -max] \
  $failing [join [dict values $parasitics] {, }]]
exit 0
