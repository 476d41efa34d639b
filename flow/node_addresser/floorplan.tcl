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

# box-test pins
# Each sits on the die edge straight out from its slice's pin on the same
# M5 track, so the top joins them with one short wire.
foreach inst $slices number {0 1 2 3} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match bt_* $pin]} continue
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$number < 2 ? $die_height : 0}]
    place_pin -pin_name bt$number[string range $pin 2 end] -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}

# other pins
# Dispatcher, primitive units, register port, reset and scan on the west
# edge, AXI on the east, all within the spine. The clock enters on the
# spine's centre line.
set spine_low [expr {[lindex $slice_bottom 0] + $slice_height + 1}]
set spine_high [expr {[lindex $slice_bottom 1] - 1}]
set_io_pin_constraint -pin_names [ports_matching {disp_* prim* cfg_* rst_n scan_* test_mode}] \
  -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [ports_matching axi_*] -region right:$spine_low-$spine_high
place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers M5
