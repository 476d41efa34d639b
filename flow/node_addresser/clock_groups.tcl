# The flat skew runs from the earliest to the latest register of the slices
# and the top's three groups, all by their late arrivals. A slice's
# registers arrive at its pin's arrival plus its own clock tree paths, whose
# shortest and longest the slow view gives against the slew at the pin. The
# shortest is an early path, so it is taken back from the early derate to
# the late one. The slices span the widest range, so each group is centred
# on theirs, the middle of its own earliest and latest registers on the
# middle of the slices' ends.
set view_name [lindex $block_views 0]
set view [open $build/$view_name/views/${view_name}_slow.lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([0-9.,]+)"} $kind]
  if {![regexp $pattern $text -> template values]} {
    error "no $kind clock tree path in the view of $view_name"
  }
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([0-9.,]+)"} $template]
  if {![regexp $pattern $text -> slews]} {
    error "no slews for the $kind clock tree path in the view of $view_name"
  }
  set path($kind) [list [split $slews ,] [split $values ,]]
}
set late_derate 1.05
set early_derate 0.95

proc tree_path {kind slew} {
  global path
  lassign $path($kind) slews values
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] from to
  lassign [lrange $values $i [expr {$i + 1}]] low high
  expr {$low + ($high - $low) * ($slew - $from) / ($to - $from)}
}

proc arrival_ends {pins} {
  set early 1e30
  set late -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  list $early $late
}

proc middle {pins} {
  lassign [arrival_ends $pins] early late
  expr {($early + $late) / 2}
}

# the slices' earliest and latest registers, from their pins and views
proc slice_ends {slices} {
  global late_derate early_derate
  set early 1e30
  set late -1e30
  foreach inst $slices {
    set pin [get_pins [$inst getName]/clk]
    set pin_arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set early [expr {min($early, $pin_arrival + $late_derate / $early_derate * [tree_path min $slew])}]
    set late [expr {max($late, $pin_arrival + $late_derate * [tree_path max $slew])}]
  }
  list $early $late
}

# a group's registers below its tap, clock gates left out
proc group_registers {group} {
  set registers {}
  foreach pin [get_fanout -from [get_pins clock_tap_$group/Y] -endpoints_only -trace_arcs all] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[get_property $pin is_register_clock] && ![string match ICG* $master]} {
      lappend registers $pin
    }
  }
  return $registers
}
