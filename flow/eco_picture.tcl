source [file join [file dirname [info script]] common.tcl]
set results $build/${design}_$env(ECO)/layout

# the change's region, its nets highlighted, without the supply meshes
read_libraries
read_def $results/final.def
set block [ord::get_db_block]

set channel [open $results/eco.nets]
set nets [split [string trim [read $channel]] "\n"]
close $channel
set area {}
foreach name $nets {
  gui::highlight_net $name 0
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $area]} {
      set area $corners
    }
    set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
      [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
  }
}

# The picture spans the cells on the change's nets with 5 um around them,
# about 600 pixels wide.
if {[info exists env(AREA)]} {
  set area $env(AREA)
} else {
  set area [lmap value $area sign {-1 -1 1 1} {expr {[microns $value] + 5 * $sign}}]
}
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
} else {
  set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 600.0}]
}
save_image -resolution $resolution -area $area -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} $env(IMAGE)
