source [file join [file dirname [info script]] common.tcl]

# One corner a session, as sign-off times them, so that each port budget
# counts from the reference register that sign-off picks at that corner.
set mode $env(MODE)
set corner $env(CORNER)
set views $build/$design/views
read_libraries $corner
read_db $results/final.odb
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $root/constraints/${design}_$mode.sdc

# reference register in numbers
# A port delay that counts from a reference register takes that register's
# clock arrival in its place, early or late as the check takes it. The slow
# corner gives the setup delays and the fast one the hold delays, where each
# check binds. The numbers lose the common clock pessimism that a reference
# pin gets back, so an output budget reads tighter than sign-off's, by up to
# the shared part of the tree.
set own [dict get {slow -max fast -min} $corner]
set written $views/${design}_${mode}_$corner.referenced.sdc
write_sdc -digits 4 $written
set source [open $written]
set target [open $views/${design}_${mode}_$corner.sdc w]
set references {}
while {[gets $source line] >= 0} {
  if {[string match "# libraries:*" $line]} {
    continue
  }

  # The driving cell is named without its library, so that the file serves
  # at every corner.
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }

  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin (\[get_pins \{([^\}]*)\}\])(.*)$} \
      $line -> command direction value options reference pin ports]} {
    puts $target $line
    continue
  }
  regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
  set sides [regexp -all -inline {\-m(?:in|ax)\M} $options]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  regsub -all { \-m(?:in|ax)\M} $options {} options
  foreach side $sides {
    if {$side ne $own} {
      puts $target "$command $value $options $side -reference_pin $reference$ports"
      continue
    }
    set edge [expr {($side eq "-max") == ($direction eq "input") ? "late" : "early"}]
    if {![dict exists $references $pin]} {
      with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
      }
      dict set references $pin [dict create early $early late $late]
      puts [format "reference %s at the %s corner: early %.1f ps, late %.1f ps" $pin $corner $early $late]
    }
    set arrival [dict get $references $pin $edge]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    puts $target [format "%s %.4f %s %s%s" $command $delay $options $side $ports]
  }
}
close $source
close $target
file delete $written

# both corners in one file
# The fast session runs first. The slow one takes the hold delays from it,
# line for line, since both files were written from the same constraints.
if {$corner eq "slow"} {
  set files {}
  foreach part {slow fast} {
    set channel [open $views/${design}_${mode}_$part.sdc]
    dict set files $part [split [read -nonewline $channel] \n]
    close $channel
  }
  set slow [dict get $files slow]
  set fast [dict get $files fast]
  if {[llength $slow] != [llength $fast]} {
    error "the slow and fast constraints of $mode differ in length"
  }
  set target [open $views/${design}_$mode.sdc w]
  set resolved 0
  foreach line $slow other $fast {
    if {[string match *-reference_pin* $line]} {
      regexp {(\[get_ports .*)$} $line -> ports
      regexp {(\[get_ports .*)$} $other -> other_ports
      if {[string match *-reference_pin* $other] || $other_ports ne $ports} {
        error "no hold delay of the fast corner for: $line"
      }
      set line $other
    }
    if {[regexp {^set_(input|output)_delay} $line]} {
      incr resolved
    }
    puts $target $line
  }
  close $target
  file delete $views/${design}_${mode}_slow.sdc $views/${design}_${mode}_fast.sdc
  puts "$views/${design}_$mode.sdc: $resolved port delays in numbers"
}
