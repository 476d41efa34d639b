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
if {[info exists env(FLAT_SKEW_DIR)]} {
  set results [file normalize $env(FLAT_SKEW_DIR)]
} else {
  set results $build/flat_skew
}
file mkdir $results
set slice traversal_slice
set top node_addresser
set copies {u_slice0 u_slice1 u_slice2 u_slice3}

proc require {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc tally {counts} {
  if {![dict size $counts]} {
    return none
  }
  join [lmap {key count} $counts {format "%d %s" $count $key}] {, }
}

proc read_table {path columns} {
  set channel [open [require $path]]
  set rows {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$number == 1} continue
    set fields [split $line "\t"]
    if {[llength $fields] != $columns} {
      close $channel
      error "$path line $number: [llength $fields] fields, not $columns"
    }
    lappend rows $fields
  }
  close $channel
  if {![llength $rows]} {
    error "$path holds no rows"
  }
  return $rows
}

# per level: netlist, parasitics and clock tree
if {[info exists env(LEVEL)]} {
  set level $env(LEVEL)
  read_db [require $build/$level/layout/final.odb]
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]

  set physical {}
  foreach master [$block getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $results/$level.v

  # Sign-off's parasitics stand only while its copy of the layout is the
  # one in the build, as in flat timing.
  set signoff $build/signoff/$level
  set current 0
  if {[file readable $signoff/layout/final.def]} {
    set current [expr {![catch {exec cmp -s $signoff/layout/final.def $build/$level/layout/final.def}]}]
  }
  file delete $results/$level.spef
  foreach corner {SS FF} {
    if {$current && [file readable $signoff/parasitics/$corner.spef]} {
      set source "$signoff/parasitics/$corner.spef sign-off"
    } else {
      if {![file exists $results/$level.spef]} {
        extract_parasitics -ext_model_file [require $platform/rcx_patterns.rules]
        write_spef $results/$level.spef
      }
      set source "$results/$level.spef extracted"
    }
    set channel [open $results/$level.$corner.source w]
    puts $channel $source
    close $channel
    puts "$level $corner parasitics: $source"
  }

  # spare regions of the level's settings
  set reader [interp create -safe]
  set channel [open [require $root/flow/$level/settings.tcl]]
  $reader eval [read $channel]
  close $channel
  set regions [$reader eval {set spare_regions}]
  interp delete $reader

  proc region_of {name} {
    global regions
    if {[regexp {^spare_([a-z]+)_\d+_} $name -> region]} {
      return $region
    }
    foreach {region patterns} $regions {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return $region
        }
      }
    }
    regsub {[.\[].*} $name {} module
    return $module
  }

  # tree walk
  # Depth counts the buffers and gates between the clock port and the pin.
  # Branch is the last trunk cell passed, gate the last clock gate.
  set rows {}
  set visited {}
  proc walk {net depth gates branch gate} {
    global rows visited scale
    if {[dict exists $visited [$net getName]]} {
      error "clock net [$net getName] is reached twice"
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [plain_name [$inst getName]]
      set pin [[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] -> x y
      set place [format "%.2f\t%.2f" [expr {$x / $scale}] [expr {$y / $scale}]]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {[[$inst getMaster] getType] eq "BLOCK" && ![string match fakeram* $master]} {
        set driver -
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [plain_name [[$other getInst] getName]]/[[$other getMTerm] getName]
          }
        }
        lappend rows [list $name/$pin slice $master $depth $gates $branch $gate $name $place $driver]
      } elseif {[string match ICG* $master]} {
        lappend rows [list $name/$pin gate $master $depth $gates $branch $gate [region_of $name] $place -]
        if {$output ne ""} {
          walk $output [expr {$depth + 1}] [expr {$gates + 1}] $branch $name
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
        if {[string match clock_* $name]} {
          lappend rows [list $name/Y trunk $master [expr {$depth + 1}] $gates $branch $gate $name $place -]
          if {[regexp {^clock_(tap|repeater)_} $name]} {
            set branch $name
          }
        }
        if {$output ne ""} {
          walk $output [expr {$depth + 1}] $gates $branch $gate
        }
      } elseif {[string match fakeram* $master]} {
        lappend rows [list $name/$pin macro $master $depth $gates $branch $gate [region_of $name] $place -]
      } elseif {[string match SDF* $master]} {
        set kind [expr {[string match spare_* $name] ? "spare" : "flop"}]
        lappend rows [list $name/$pin $kind $master $depth $gates $branch $gate [region_of $name] $place -]
      } else {
        error "clock reaches $name/$pin ($master), neither a tree cell nor a sink"
      }
    }
  }
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$level has no clock port"
  }
  walk [$port getNet] 0 0 - -

  set channel [open $results/$level.sinks.tsv w]
  puts $channel [join {pin kind master depth gates branch gate region x y driver} "\t"]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
  set counts {}
  foreach row $rows {
    dict incr counts [lindex $row 1]
  }
  puts "$level clock tree: [tally $counts]"

  if {$level eq $top} {
    set channel [open $results/$top.copies.tsv w]
    puts $channel [join {copy orient x_min y_min x_max y_max} "\t"]
    foreach copy $copies {
      set inst [$block findInst $copy]
      if {$inst eq "NULL"} {
        error "$top has no $copy"
      }
      set box [$inst getBBox]
      puts $channel [join [list $copy [$inst getOrient] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]] "\t"]
    }
    close $channel
  }
  exit 0
}

# flat design at one corner and in one mode
set corner $env(CORNER)
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}

read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set srams {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
foreach sram $srams {
  read_lef [require $platform/lef/$sram.lef]
}
# The first of the fast RVT corner's two SIMPLE libraries is read, as in
# flat timing.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [require [lindex $found 0]]
  }
}
foreach sram $srams {
  read_liberty [require $platform/lib/NLDM/$sram.lib]
}

read_verilog [require $results/$slice.v]
read_verilog [require $results/$top.v]
link_design -hier $top

set origins {}
foreach level [list $slice $top] {
  set channel [open [require $results/$level.$corner.source]]
  lassign [gets $channel] spef origin
  close $channel
  lappend origins "$level $origin"
  if {$level eq $slice} {
    foreach copy $copies {
      read_spef -path $copy [require $spef]
    }
  } else {
    read_spef [require $spef]
  }
}

set ::clock_tree_built 1
read_sdc [require $root/constraints/${top}_$mode.sdc]
set_propagated_clock [all_clocks]

# sinks of both levels in the top's frame
set columns {pin kind master depth gates branch gate region x y driver}
set frames {}
foreach row [read_table $results/$top.copies.tsv 6] {
  lassign $row copy orient x_min y_min x_max y_max
  if {$orient ni {R0 MY MX R180}} {
    error "$copy is placed $orient"
  }
  dict set frames $copy [list $orient $x_min $y_min $x_max $y_max]
}

set sinks {}
set slice_rows [read_table $results/$slice.sinks.tsv [llength $columns]]
foreach row [read_table $results/$top.sinks.tsv [llength $columns]] {
  lassign $row pin kind master depth gates branch gate region x y driver
  if {$kind ne "slice"} {
    dict set sinks $pin [list top $kind $depth $gates $branch $gate $region $x $y]
    continue
  }
  lassign [dict get $frames $region] orient x_min y_min x_max y_max
  set slice_pin($region) [list $driver $depth $gates $branch]
  foreach inner $slice_rows {
    lassign $inner inner_pin inner_kind - inner_depth inner_gates - inner_gate inner_region inner_x inner_y
    set top_x [expr {$orient in {MY R180} ? $x_max - $inner_x : $x_min + $inner_x}]
    set top_y [expr {$orient in {MX R180} ? $y_max - $inner_y : $y_min + $inner_y}]
    dict set sinks $region/$inner_pin [list $region $inner_kind [expr {$depth + $inner_depth}] \
      [expr {$gates + $inner_gates}] $branch $inner_gate $inner_region $top_x $top_y]
  }
}
if {[array size slice_pin] != [llength $copies]} {
  error "the top's tree reaches [array size slice_pin] slice copies, not [llength $copies]"
}

# arrivals
# Flops and SRAM clock pins are the sinks of the skew, as in flat timing.
# Clock gates are listed beside them, and a gate off the tree (the spare
# gate, its clock tied low) is only counted.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $late $early
}

set late_of {}
set early_of {}
set off_tree {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![regexp {^(SDF|ICG|fakeram)} $master]} continue
  set name [plain_name [get_full_name $pin]]
  if {![dict exists $sinks $name]} {
    if {[string match ICG* $master]} {
      lappend off_tree $name
      continue
    }
    error "sink $name is not on its level's clock tree"
  }
  lassign [arrival $pin] late early
  dict set late_of $name $late
  dict set early_of $name $early
  dict set pin_of $name $pin
}
foreach name [dict keys $sinks] {
  if {![dict exists $late_of $name] && [lindex [dict get $sinks $name] 1] ne "trunk"} {
    error "$name is on the tree but not in the flat netlist"
  }
}
foreach copy $copies {
  lassign [arrival [get_pins [lindex $slice_pin($copy) 0]]] late early
  set slice_pin_late($copy) $late
}
set trunk {}
dict for {name sink} $sinks {
  if {[lindex $sink 1] eq "trunk"} {
    lassign [arrival [get_pins $name]] late early
    dict set trunk $name [list $late [lindex $sink 2]]
  }
}

set skew_kinds {flop spare macro}
set latest -1e30
set late_min 1e30
set counted 0
dict for {name late} $late_of {
  if {[lindex [dict get $sinks $name] 1] in $skew_kinds} {
    set latest [expr {max($latest, $late)}]
    set late_min [expr {min($late_min, $late)}]
    incr counted
  }
}
if {!$counted} {
  error "no clock sinks found"
}
set skew [expr {$latest - $late_min}]

# tables
set tag ${mode}_$corner
set channel [open $results/$tag.sinks.tsv w]
puts $channel [join {pin level kind depth gates branch gate region x y late early} "\t"]
dict for {name late} $late_of {
  lassign [dict get $sinks $name] level kind depth gates branch gate region x y
  puts $channel [join [list $name $level $kind $depth $gates $branch $gate $region $x $y \
    [format %.1f $late] [format %.1f [dict get $early_of $name]]] "\t"]
}
close $channel

proc level_class {level} {
  expr {$level eq "top" ? "top" : "slice"}
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  format "%6d %7.1f %7.1f %7.1f" [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

proc group_table {title key_script} {
  global late_of sinks
  set groups {}
  dict for {name late} $late_of {
    lassign [dict get $sinks $name] level kind depth gates branch gate region x y
    set key [eval $key_script]
    if {$key ne ""} {
      dict lappend groups $key $late
    }
  }
  set lines [list $title [format "  %-34s %6s %7s %7s %7s" group sinks min mean max]]
  foreach key [lsort -dictionary [dict keys $groups]] {
    lappend lines [format "  %-34s %s" $key [statistics [dict get $groups $key]]]
  }
  join $lines "\n"
}

proc sink_line {name} {
  global late_of early_of sinks
  lassign [dict get $sinks $name] level kind depth gates branch gate region x y
  format "  %7.1f %7.1f  %-8s %-5s %-14s %2d/%d  (%6.1f, %6.1f)  %s" [dict get $late_of $name] \
    [dict get $early_of $name] $level $kind $region $depth $gates $x $y $name
}

set ordered {}
dict for {name late} $late_of {
  if {[lindex [dict get $sinks $name] 1] in $skew_kinds} {
    lappend ordered [list $name $late]
  }
}
set ordered [lsort -real -index 1 $ordered]

set report {}
lappend report [format "%s %s: skew %.1f ps over %d sinks, late arrivals %.1f to %.1f ps" $mode $corner \
  $skew $counted $late_min $latest]
lappend report "parasitics: [join $origins {, }]"
lappend report "clock gates off the tree: [llength $off_tree] ([join [lsort $off_tree] { }])"
lappend report ""

# spread without one group at a time
foreach {label rule} {
  "top only" {$level eq "top"}
  "slices only" {$level ne "top"}
  "without spare flops" {$kind ne "spare"}
  "without SRAMs" {$kind ne "macro"}
  "flops only" {$kind eq "flop"}
} {
  set values {}
  dict for {name late} $late_of {
    lassign [dict get $sinks $name] level kind
    if {$kind in $skew_kinds && [expr $rule]} {
      lappend values $late
    }
  }
  set values [lsort -real $values]
  lappend report [format "skew %-20s %6.1f ps (%.1f to %.1f)" $label \
    [expr {[lindex $values end] - [lindex $values 0]}] [lindex $values 0] [lindex $values end]]
}
lappend report ""

lappend report "slice pins (late arrival at the top's driver, then the copy's own sinks)"
foreach copy $copies {
  lassign $slice_pin($copy) driver depth gates branch
  set values {}
  dict for {name late} $late_of {
    lassign [dict get $sinks $name] level kind
    if {$level eq $copy && $kind in $skew_kinds} {
      lappend values [expr {$late - $slice_pin_late($copy)}]
    }
  }
  lappend report [format "  %s at %.1f ps, depth %d, inside %s" $copy $slice_pin_late($copy) $depth [statistics $values]]
}
lappend report ""

lappend report "trunk of the top (late arrival at each output)"
foreach name [lsort -dictionary [dict keys $trunk]] {
  lassign [dict get $trunk $name] late depth
  lappend report [format "  %-28s depth %2d %7.1f" $name $depth $late]
}
lappend report ""

set heading "  late    early    level    kind  region          depth/gates  (x, y) in the top        pin"
lappend report "earliest 20 late arrivals" $heading
foreach entry [lrange $ordered 0 19] {
  lappend report [sink_line [lindex $entry 0]]
}
lappend report "" "latest 20 late arrivals" $heading
foreach entry [lreverse [lrange $ordered end-19 end]] {
  lappend report [sink_line [lindex $entry 0]]
}
lappend report ""

lappend report [group_table "by level and kind" {format "%s %s" [level_class $level] $kind}] ""
lappend report [group_table "by level, kind and depth" {format "%s %s depth %02d gates %d" [level_class $level] $kind $depth $gates}] ""
lappend report [group_table "by copy" {expr {$kind in {flop spare macro} ? $level : ""}}] ""
lappend report [group_table "top sinks by branch" {expr {$level eq "top" ? "$branch $kind" : ""}}] ""
lappend report [group_table "by region, copies together" {expr {$kind in {flop spare macro} ? "[level_class $level] $region" : ""}}] ""

# histogram of the late arrivals, 10 ps bins
set classes {}
foreach class {top slice} {
  foreach kind {flop spare macro gate} {
    lappend classes "$class $kind"
  }
}
set bins {}
dict for {name late} $late_of {
  lassign [dict get $sinks $name] level kind
  dict incr bins [list [expr {int(floor($late / 10.0)) * 10}] "[level_class $level] $kind"]
}
set starts [lsort -integer -unique [lmap key [dict keys $bins] {lindex $key 0}]]
lappend report "late arrivals by 10 ps bin"
lappend report "  [format %-8s from][join [lmap class $classes {format %12s $class}] {}]"
foreach start $starts {
  set line [format "  %-8s" $start]
  foreach class $classes {
    set count 0
    if {[dict exists $bins [list $start $class]]} {
      set count [dict get $bins [list $start $class]]
    }
    append line [format %12d $count]
  }
  lappend report $line
}

# clock paths of the two ends and of any sink named in TRACE
set traced [list [lindex $ordered 0 0] [lindex $ordered end 0]]
if {[info exists env(TRACE)]} {
  lappend traced {*}$env(TRACE)
}
set channel [open $results/$tag.paths.rpt w]
foreach name $traced {
  if {![dict exists $pin_of $name]} {
    close $channel
    error "no sink $name to trace"
  }
  puts $channel "clock path of $name"
  with_output_to_variable text {
    report_checks -from [dict get $pin_of $name] -path_delay max -format full_clock_expanded -digits 1
  }
  # A sink with no timed path from it, such as a spare flop, shows no
  # clock path, so that is said in place of an empty report.
  if {[string match "*No paths found*" $text]} {
    set text "no timed path starts at this sink, so its clock path is not shown\n"
  }
  puts $channel $text
}
close $channel

set channel [open $results/$tag.txt w]
puts $channel [join $report "\n"]
close $channel
puts [lindex $report 0]

# against a reference run
# Sinks are matched by name, so a resynthesized register that kept its
# name counts as moved and a new or renamed one as added.
if {[info exists env(REFERENCE)] && $env(REFERENCE) ne ""} {
  set reference [file normalize $env(REFERENCE)]
  set before {}
  foreach row [read_table $reference/$tag.sinks.tsv 12] {
    dict set before [lindex $row 0] $row
  }

  set moves {}
  set shifts {}
  set added {}
  dict for {name late} $late_of {
    if {[dict exists $before $name]} {
      set shift [expr {$late - [lindex [dict get $before $name] 10]}]
      lappend moves [list $name $shift]
      lassign [dict get $sinks $name] level kind
      dict lappend shifts "[level_class $level] $kind" $shift
    } else {
      lappend added $name
    }
  }
  set gone {}
  foreach name [dict keys $before] {
    if {![dict exists $late_of $name]} {
      lappend gone $name
    }
  }

  set compare {}
  lappend compare "$tag against $reference"
  lappend compare [format "matched %d sinks, %d only here, %d only in the reference" [llength $moves] \
    [llength $added] [llength $gone]]
  set kinds {}
  foreach name $added {
    lassign [dict get $sinks $name] level kind
    dict incr kinds "[level_class $level] $kind"
  }
  lappend compare "only here: [tally $kinds]"
  set kinds {}
  foreach name $gone {
    lassign [dict get $before $name] - level kind
    dict incr kinds "[level_class $level] $kind"
  }
  lappend compare "only in the reference: [tally $kinds]"
  lappend compare "" "shift of matched sinks (ps)" [format "  %-34s %6s %7s %7s %7s" group sinks min mean max]
  foreach key [lsort [dict keys $shifts]] {
    lappend compare [format "  %-34s %s" $key [statistics [dict get $shifts $key]]]
  }

  # group means before and after
  foreach {title key_script} {
    "mean late arrival by level, kind and depth" {format "%s %s depth %02d gates %d" [level_class $level] $kind $depth $gates}
    "mean late arrival by copy" {expr {$kind in {flop spare macro} ? $level : ""}}
    "mean late arrival of top sinks by branch" {expr {$level eq "top" ? "$branch $kind" : ""}}
    "mean late arrival by region" {expr {$kind in {flop spare macro} ? "[level_class $level] $region" : ""}}
  } {
    set now {}
    dict for {name late} $late_of {
      lassign [dict get $sinks $name] level kind depth gates branch gate region
      set key [eval $key_script]
      if {$key ne ""} {
        dict lappend now $key $late
      }
    }
    set then {}
    foreach row [dict values $before] {
      lassign $row - level kind depth gates branch gate region - - late
      set key [eval $key_script]
      if {$key ne ""} {
        dict lappend then $key $late
      }
    }
    lappend compare "" $title [format "  %-34s %14s %14s %7s" group reference here shift]
    foreach key [lsort -dictionary -unique [concat [dict keys $now] [dict keys $then]]] {
      set cells {}
      foreach side {then now} {
        if {[dict exists [set $side] $key]} {
          set values [dict get [set $side] $key]
          lappend cells [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
        } else {
          lappend cells "" 0
        }
      }
      lassign $cells mean_then count_then mean_now count_now
      set text_then [expr {$count_then ? [format "%6.1f (%5d)" $mean_then $count_then] : "-"}]
      set text_now [expr {$count_now ? [format "%6.1f (%5d)" $mean_now $count_now] : "-"}]
      set shift [expr {$count_then && $count_now ? [format %+7.1f [expr {$mean_now - $mean_then}]] : "-"}]
      lappend compare [format "  %-34s %14s %14s %7s" $key $text_then $text_now $shift]
    }
  }

  lappend compare "" "20 largest moves of matched sinks (ps)"
  foreach entry [lrange [lsort -real -decreasing -index 1 [lmap move $moves {list [lindex $move 0] [expr {abs([lindex $move 1])}]}]] 0 19] {
    set name [lindex $entry 0]
    set shift [expr {[dict get $late_of $name] - [lindex [dict get $before $name] 10]}]
    lappend compare "[format %+7.1f $shift] [string trimleft [sink_line $name]]"
  }

  set channel [open $results/$tag.compare.txt w]
  puts $channel [join $compare "\n"]
  close $channel
  puts [lindex $compare 1]
}
exit 0
