set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set spine_middle [expr {$die_height / 2}]

# slices
# Slice 0 north-west as drawn, 1 mirrored about the y axis, 2 about the x
# axis and 3 turned half round, so that every bank meets the die centre and
# every box-test edge faces out.
set slices [instances_of traversal_slice]
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
if {abs([lindex $slice_left 1] + $slice_width + [lindex $slice_left 0] - $die_width) > 0.1} {
  error "a slice of $slice_width um does not fit the die of $die_width um"
}
foreach inst $slices x {0 1 0 1} y {1 1 0 0} orient {R0 MY MX R180} {
  place_macro -macro_name [$inst getName] -location [list [lindex $slice_left $x] [lindex $slice_bottom $y]] \
    -orientation $orient -exact
}

# spine SRAMs
# The fill buffer halves face each other across a channel at the east end,
# with the AXI manager between them and the east edge. The treelet table
# sits at the west end with its pins toward the spine.
set fill [instances_of fakeram7_64x256]
set fill_width [microns [[[lindex $fill 0] getMaster] getWidth]]
set fill_height [microns [[[lindex $fill 0] getMaster] getHeight]]
set fill_bottom [expr {$spine_middle - $fill_height / 2}]
set x [expr {$core_right - $east_band - 2 * $fill_width - $pin_channel}]
foreach inst $fill orient {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $fill_bottom] -orientation $orient
  set x [expr {$x + $fill_width + $pin_channel}]
}
set table [lindex [instances_of fakeram7_128x64] 0]
set table_height [microns [[$table getMaster] getHeight]]
place_macro -macro_name [$table getName] -location [list [expr {$core_left + $west_band}] \
  [expr {$spine_middle - $table_height / 2}]] -orientation MY

# pins
# Every signal pin stands where Release 1.2 put it, so that the ray core is
# laid out around the same pins. The file holds that layout's outline, rows,
# macros and pins (scripts/pins_def.py).
set scale [$block getDbUnitsPerMicron]
set pins_file [open $flow_dir/$design/release-1.2.pins.def]
set pins_text [read $pins_file]
close $pins_file
set placed 0
foreach {-> name layer x1 y1 x2 y2 x y orient} [regexp -all -inline \
    {\n    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
    $pins_text] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of Release 1.2 is no port of $design"
  }
  switch $orient {
    N {set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
    S {set box [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]]}
    default {error "pin $name: orientation $orient"}
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
  $pin setPlacementStatus PLACED
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in Release 1.2's pins"
  }
}
puts "pins of Release 1.2: $placed placed"

# Each box-test pin sits on the die edge straight out from its slice's pin
# on the same M5 track, so the top joins them with one short wire.
foreach inst $slices number {0 1 2 3} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match bt_* $name]} continue
    set box [$iterm getBBox]
    set slice_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin [lindex [[$block findBTerm bt$number[string range $name 2 end]] getBPins] 0]
    set pin_box [$pin getBBox]
    if {([$pin_box xMin] + [$pin_box xMax]) / 2 != $slice_x} {
      error "pin bt$number[string range $name 2 end] is not in line with its slice's pin"
    }
  }
}
