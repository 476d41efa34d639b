set flow_dir [file dirname [file normalize [info script]]]
set patch_file $env(PATCH)
set connections_file $env(CONNECTIONS)
set prefix $env(NET_PREFIX)
set first_region $env(FIRST_REGION)

read_db $env(START)
set block [ord::get_db_block]

source $patch_file

proc find_instance {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set instance [$block findInst $candidate]
    if {$instance ne "NULL"} {
      return $instance
    }
  }
  error "no instance $name in the start database"
}

proc find_net {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the start database"
}

proc center {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# patched registers
set targets {}
set sum_x 0
set sum_y 0
dict for {port output} [dict get $patch outputs] {
  lassign [dict get $output target] name pin
  set instance [find_instance $block $name]
  dict set targets $port [list [$instance getName] $pin]
  lassign [center $instance] x y
  incr sum_x $x
  incr sum_y $y
}
set count [dict size $targets]
set target_x [expr {$sum_x / $count}]
set target_y [expr {$sum_y / $count}]

# free spares
# A spare is free while every input is on its group's tie net and its
# output is open.
set free {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![regexp {^spare_([a-z]+)_(\d+)_([a-z0-9_]+)_(\d+)$} $name -> region group kind index]} {
    continue
  }
  if {$kind in {tie flop clock_gate}} {
    continue
  }
  set taken 0
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set taken 1
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      set taken 1
    }
  }
  if {$taken} {
    continue
  }
  lassign [center $instance] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  set rank [expr {$region eq $first_region ? 0 : 1}]
  lappend free [list $rank $distance $name [[$instance getMaster] getName] $region]
}
# the groups of FIRST_REGION first, then the spares nearest the patched
# registers
set free [lsort -integer -index 0 [lsort -integer -index 1 $free]]
puts "free spares: [llength $free]"

# assignment
set used {}
set lines {}
set net_of {}
dict for {port output} [dict get $patch outputs] {
  set point [lindex [split [lindex [dict get $output point] end] .] end]
  dict set net_of $port "${prefix}[string trim [regsub -all {[^A-Za-z0-9]+} $point _] _]_d"
}
# the gates that drive a patched register go first, beside it
set ordered {}
foreach gate [dict get $patch gates] {
  set drives_output [dict exists [dict get $patch outputs] [dict get [dict get $gate pins] Y]]
  lappend ordered [list [expr {!$drives_output}] $gate]
}
foreach entry [lsort -integer -index 0 $ordered] {
  set gate [lindex $entry 1]
  set master [dict get $gate master]
  set chosen ""
  foreach spare $free {
    if {[lindex $spare 3] eq $master && [lindex $spare 2] ni $used} {
      set chosen $spare
      break
    }
  }
  if {$chosen eq ""} {
    error "no free spare $master is left for gate [dict get $gate gate]"
  }
  set spare [lindex $chosen 2]
  lappend used $spare
  dict incr kinds "[lindex $chosen 4] $master"
  dict for {pin net} [dict get $gate pins] {
    if {$net in [dict get $patch inputs]} {
      set target [[find_net $block $net] getName]
    } else {
      if {![dict exists $net_of $net]} {
        dict set net_of $net "${prefix}n[string trim $net _]"
      }
      set target [dict get $net_of $net]
    }
    lappend lines [join [list $spare $pin $target] "\t"]
  }
}
dict for {port target} $targets {
  lassign $target name pin
  lappend lines [join [list $name $pin [dict get $net_of $port]] "\t"]
}

set channel [open $connections_file w]
puts $channel "# instance\tpin\tnet, written by eco_spares.tcl from [file tail $patch_file]"
puts $channel [join $lines "\n"]
close $channel

dict for {key number} $kinds {
  puts "spare used: $key $number"
}
puts "connections: [llength $lines] written to $connections_file"
