if {[info exists env(FLOW_HOME)]} {
  set platform $env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set level $env(LEVEL)
set handoff [file normalize $env(HANDOFF)]
set slice traversal_slice
set blocks [expr {$level eq $slice ? {} : [list $slice]}]
set corners {slow typical fast}
set modes {func capture shift}
set faults {}
set reads 0

proc require {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Runs one read of a hand-off view and prints what it said. A warning, an
# error or a failed command counts as a fault of that view.
proc read_view {args} {
  global faults reads
  incr reads
  set name [file tail [lindex $args end]]
  set failed [catch {tee -variable text -quiet $args} message]
  puts "> [lrange $args 0 end-1] $name"
  if {[info exists text]} {
    if {$text ne ""} {
      puts [string trimright $text]
    }
    foreach line [split $text \n] {
      if {[regexp -nocase {warning|error} $line]} {
        lappend faults [list $name $line]
      }
    }
  }
  if {$failed} {
    puts $message
    lappend faults [list $name $message]
  }
}

# kit views
read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set srams {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
foreach sram $srams {
  read_lef [require $platform/lef/$sram.lef]
}

# abstracts
foreach block [concat $blocks $level] {
  read_view read_lef [require $handoff/$block/$block.lef]
}

# timing views at three corners
# The fast RVT corner has a second, later SIMPLE library. The first, as in
# the platform's own configuration, is read.
define_corners {*}$corners
foreach corner $corners {
  set kit [dict get {slow SS typical TT fast FF} $corner]
  puts "kit libraries at the $corner corner"
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib*]]
      read_liberty -corner $corner [require [lindex $found 0]]
    }
  }
  foreach sram $srams {
    read_liberty -corner $corner [require $platform/lib/NLDM/$sram.lib]
  }
  foreach block [concat $blocks $level] {
    read_view read_liberty -corner $corner [require $handoff/$block/${block}_$corner.lib]
  }
}

# netlist
read_view read_verilog [require $handoff/$level/$level.v]
read_view link_design $level

# ports of netlist, abstract and timing views
# Each view must list the netlist's signal ports with the same directions,
# and the abstract must add the two supplies.
proc compare_ports {name view} {
  global netlist faults
  set missing {}
  set extra {}
  set turned {}
  dict for {port direction} $netlist {
    if {![dict exists $view $port]} {
      lappend missing $port
    } elseif {[dict get $view $port] ne $direction} {
      lappend turned "$port ([dict get $view $port])"
    }
  }
  foreach port [dict keys $view] {
    if {![dict exists $netlist $port]} {
      lappend extra $port
    }
  }
  if {[llength $missing] + [llength $extra] + [llength $turned]} {
    lappend faults [list $name [format "%d ports missing, %d extra, %d of another direction (%s)" \
      [llength $missing] [llength $extra] [llength $turned] [lrange [concat $missing $extra $turned] 0 4]]]
  } else {
    puts "$name: the netlist's [dict size $netlist] ports with their directions"
  }
}

set netlist {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
}

set abstract {}
set supplies {}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  lappend faults [list $level.lef "no macro $level"]
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
}
compare_ports $level.lef $abstract
if {[lsort $supplies] ne {VDD VSS}} {
  lappend faults [list $level.lef "supply pins [lsort $supplies], not VDD and VSS"]
}

foreach corner $corners {
  set timing {}
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    dict set timing [get_name $pin] [get_property $pin direction]
  }
  compare_ports ${level}_$corner.lib $timing
}

# The kit's fast SIMPLE library lacks an arc of four XOR cells that its slow
# one has, which the first timing update reports. That update is made here,
# ahead of the views' parasitics, so that the kit's warnings stay apart.
report_tns

# tied outputs
# The model gives an output that the netlist ties off no timing group, and
# the reader warns of such pins. A warning of the level's own view is taken
# back where it names a tied output and every output of the view without a
# timing group is one that the netlist holds constant.
foreach corner $corners {
  set name ${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    continue
  }
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict set timed [[$arcs from] name] 1
    dict set timed [[$arcs to] name] 1
  }
  set untimed {}
  set tied {}
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    set port [get_name $pin]
    if {[dict exists $timed $port] || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend untimed $port
    with_output_to_variable value {report_constant [get_ports $port]}
    if {[lindex $value end] in {0 1}} {
      lappend tied $port
    }
  }
  if {[llength $untimed] != [llength $tied]} {
    lappend faults [list $name "[expr {[llength $untimed] - [llength $tied]}] outputs without a timing group are not tied off"]
    continue
  }
  if {![llength $tied]} {
    continue
  }

  set kept {}
  foreach fault $faults {
    lassign $fault file message
    set named 0
    foreach word [split $message " "] {
      if {$word in $tied} {
        set named 1
      }
    }
    if {$file ne $name || !$named} {
      lappend kept $fault
    }
  }
  set faults $kept
  puts "$name: [llength $tied] outputs without a timing group, each tied off in the netlist: [join $tied {, }]"
}

# parasitics
foreach corner $corners {
  read_view read_spef -corner $corner [require $handoff/$level/${level}_$corner.spef]
}

# constraints
# Each mode's file is read into a mode of its own, so that no command of one
# meets another's. Leaving the first mode drops its constraints, which have
# been read by then.
foreach mode $modes {
  if {$mode ne [lindex $modes 0]} {
    set_mode $mode
  }
  read_view read_sdc [require $handoff/$level/${level}_$mode.sdc]
}

foreach fault $faults {
  puts "FAULT [join $fault {: }]"
}
puts "$level: $reads reads, [llength $faults] faults"
if {[llength $faults]} {
  puts "HANDOFF READ-BACK FAIL $level"
  exit 1
}
puts "HANDOFF READ-BACK PASS $level"
