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

# A metal-only ECO of the top keeps the module in a folder of its own, such
# as node_addresser_eco1, and its results go to flat_timing_eco1.
set top_level $top
if {[info exists env(TOP_LEVEL)]} {
  set top_level $env(TOP_LEVEL)
}
if {$top_level ne $top && ![string match ${top}_* $top_level]} {
  error "$top_level is not a folder of the top $top"
}
set results $build/flat_timing[string range $top_level [string length $top] end]
file mkdir $results

proc require {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc first_line {path} {
  set channel [open [require $path]]
  set line [gets $channel]
  close $channel
  return $line
}

# per level: netlist and parasitics
# The netlist is written again without fillers and taps, which would
# only load the flat design. Sign-off's parasitics are used where its copy
# of the layout is the one in the build, else the layout is extracted here.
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
  file delete $results/$level.spef
  foreach corner {SS FF} {
    set spef $signoff/parasitics/$corner.spef
    set current 0
    if {[file readable $spef] && [file readable $signoff/layout/final.def]} {
      set current [expr {![catch {exec cmp -s $signoff/layout/final.def $build/$level/layout/final.def}]}]
    }
    if {$current} {
      set source [open $results/$level.$corner.source w]
      puts $source "$spef sign-off"
      close $source
    } else {
      if {![file exists $results/$level.spef]} {
        extract_parasitics -ext_model_file [require $platform/rcx_patterns.rules]
        write_spef $results/$level.spef
      }
      set source [open $results/$level.$corner.source w]
      puts $source "$results/$level.spef extracted"
      close $source
    }
    puts "$level $corner parasitics: [first_line $results/$level.$corner.source]"
  }
  exit 0
}

# flat design at one corner and in one mode
set corner $env(CORNER)
set mode $env(MODE)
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

read_verilog [require $results/$slice.v]
read_verilog [require $results/$top_level.v]
link_design -hier $top

set sources {}
foreach level [list $slice $top_level] {
  lassign [first_line $results/$level.$corner.source] spef origin
  dict set sources $level $origin
  if {$level eq $slice} {
    foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $copy [require $spef]
    }
  } else {
    read_spef [require $spef]
  }
}

set ::clock_tree_built 1
read_sdc [require $root/constraints/${top}_$mode.sdc]
set_propagated_clock [all_clocks]

# The port-register bar is 5% of the core period, whatever the mode.
if {![info exists ::core_period]} {
  error "the constraints set no core_period"
}
set port_bar [expr {0.05 * $::core_period}]

# Drivers without parasitics are allowed only on nets that load nothing,
# such as the unused carry outputs of full adders.
set tag ${mode}_$corner
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $results/$tag.annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    puts "no parasitics on $name, which drives [get_full_name $net]"
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $results/$tag.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/$tag.hold.rpt

set setup [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]

# clock arrival at every sink
# Every scan flop and SRAM clock pin counts, in the slices too. Skew is the
# spread of the late arrivals, and insertion delay is the latest late
# arrival and the earliest early arrival.
set latest -1e30
set earliest 1e30
set late_min 1e30
set sink_pins {}
set sinks 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  lappend sink_pins $pin
}
foreach pin [get_pins -hierarchical */clk] {
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend sink_pins $pin
  }
}
set copies {u_slice0 u_slice1 u_slice2 u_slice3}
set level_arrivals {}
foreach pin $sink_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set latest [expr {max($latest, $late)}]
  set late_min [expr {min($late_min, $late)}]
  set earliest [expr {min($earliest, $early)}]
  incr sinks

  set name [get_full_name $pin]
  if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
    set level [lindex [split $name /] 0]
    if {$level ni $copies} {
      set level $top
    }
    dict set level_arrivals $level $name [expr {($early + $late) / 2}]
  }
}
if {$sinks == 0} {
  error "no clock sinks found"
}
set skew [expr {$latest - $late_min}]

# port registers
# Sign-off holds the registers on a level's port paths within 5% of the core
# period (50 ps at 1.000 ns) of the mean arrival at that level's registers,
# each taken midway between its early and late arrival. The same is
# measured here for the top and for each slice copy, whose ports are its
# pins in the flat netlist.
proc register_clock {pin} {
  set inst [get_property $pin instance]
  if {![string match SDF* [get_property $inst ref_name]]} {
    return ""
  }
  if {[get_property $pin is_register_clock]} {
    return [get_full_name $pin]
  }
  if {[get_property [get_property $pin liberty_port] name] in {D SI}} {
    return [get_full_name $inst]/CLK
  }
  return ""
}

proc port_registers {pins arrivals} {
  set found {}
  foreach pin $pins {
    if {[llength [get_property $pin clocks]]} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanout -from $pin -endpoints_only]
    } else {
      set ends [get_fanin -to $pin -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set clock_pin [register_clock $end]
      if {[dict exists $arrivals $clock_pin]} {
        dict set found $clock_pin 1
      }
    }
  }
  dict keys $found
}

set port_spread {}
foreach level [concat $top $copies] {
  set arrivals [dict get $level_arrivals $level]
  if {$level eq $top} {
    set registers [port_registers [get_ports *] $arrivals]
  } else {
    set registers [port_registers [get_pins $level/*] $arrivals]
  }
  if {![llength $registers]} {
    error "no port registers found at $level"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst 0
  set worst_pin ""
  foreach pin $registers {
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  puts [format "port registers of %s: %d, mean arrival %.1f ps, farthest %+.1f ps at %s" $level \
    [llength $registers] $mean $worst $worst_pin]
  dict set port_spread $level [expr {abs($worst)}]
}
set top_ports [dict get $port_spread $top]
set slice_ports [tcl::mathfunc::max {*}[lmap copy $copies {dict get $port_spread $copy}]]
puts [format "port-register bar: %.1f ps" $port_bar]

set failures {}
if {$setup < 0} {
  lappend failures setup
}
if {$hold < 0} {
  lappend failures hold
}
if {$latest > 595} {
  lappend failures insertion
}
if {$skew > 100} {
  lappend failures skew
}
if {max($top_ports, $slice_ports) > $port_bar} {
  lappend failures "port registers"
}
if {$unannotated > 0} {
  lappend failures parasitics
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]
set parasitics [expr {[dict get $sources $slice] eq [dict get $sources $top_level] ? [dict get $sources $top_level] : "slice [dict get $sources $slice], top [dict get $sources $top_level]"}]
set row [format "| %-7s | %-6s | %8.1f | %9.1f | %7.1f | %8.1f | %9.1f | %9.1f | %6.1f | %9.1f | %11.1f | %6d | %-9s | %s" \
  $mode $corner $setup $setup_tns $hold $hold_tns $latest $earliest $skew $top_ports $slice_ports $sinks \
  $parasitics $verdict]
puts $row
set summary [open $results/$tag.txt w]
puts $summary $row
close $summary
exit [expr {[llength $failures] ? 1 : 0}]
