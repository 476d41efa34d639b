set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# cache bank
# Four data SRAMs in the south-east corner, in two mirrored pairs whose pins
# face a channel each, with the tag SRAM back to back with the western pair.
set data [instances_of fakeram_256x128]
set sram_width [microns [[[lindex $data 0] getMaster] getWidth]]
set bank_bottom [expr {$core_bottom + $south_band}]
set x [expr {$core_right - $sram_width}]
foreach inst [lreverse $data] orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list $x $bank_bottom] -orientation $orient
  if {$orient eq "R0"} {
    set x [expr {$x - $pin_channel - $sram_width}]
  } else {
    set x [expr {$x - 2 * $macro_halo - $sram_width}]
  }
}
set tag [lindex [instances_of fakeram7_128x64] 0]
set tag_width [microns [[$tag getMaster] getWidth]]
place_macro -macro_name [$tag getName] -location [list [expr {$x + $sram_width - $tag_width}] $bank_bottom] \
  -orientation R0

# stack
# The two stack SRAMs face each other above the western end of the bank,
# next to the ray state and the box-test pins.
set stack [instances_of fakeram_256x64]
set data_height [microns [[[lindex $data 0] getMaster] getHeight]]
set stack_bottom [expr {$bank_bottom + $data_height + 2 * $macro_halo}]
set x [expr {$core_left + $macro_halo}]
foreach inst $stack orient {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $stack_bottom] -orientation $orient
  set x [expr {$x + $sram_width + $pin_channel}]
}

# pins
# Box-test ports on the north edge. On the south (spine) edge, the bank's
# output, the return port and its delivery lookup take the eastern half, the
# request, lookup and miss ports lie next to the middle and the slower links
# further west.
set middle [expr {[microns [[$block getDieArea] xMax]] / 2}]
set_io_pin_constraint -pin_names [ports_matching bt_*] -region top:*
set_io_pin_constraint -pin_names [ports_matching {bank_valid bank_src* bank_slot* bank_data* ret_* dlv_valid dlv_entry*}] \
  -region bottom:[expr {$middle + 2}]-[expr {$core_right - 1}]
set_io_pin_constraint -pin_names [ports_matching {req_* lk_* miss_* bank_hit_*}] \
  -region bottom:[expr {$middle - 36}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [ports_matching {rst_n link_up start_* done_* leaf_* tl_* mrsp_* dlv_credit inv_*
  overflow_event scan_* test_mode}] -region bottom:[expr {$core_left + 1}]-[expr {$middle - 36}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# The top keeps the box-test pins of Release 1.2, each straight out from its
# slice's pin, so the slice's box-test pins are placed from that file at
# slice 0's offset rather than by the pin placer.
set release_pins [open [file join [file dirname [info script]] .. node_addresser release-1.2.pins.def]]
set origin {}
set pin_x [dict create]
set name {}
while {[gets $release_pins line] >= 0} {
  if {[regexp {^\s*- u_slice0 traversal_slice \+ FIXED \( (-?\d+) (-?\d+) \) N ;} $line -> x0 y0]} {
    set origin $x0
  } elseif {[regexp {^\s*- bt0_(\S+) \+ NET} $line -> port]} {
    set name bt_$port
  } elseif {$name ne {} && [regexp {\+ FIXED \( (-?\d+) (-?\d+) \)} $line -> x y]} {
    dict set pin_x $name $x
    set name {}
  }
}
close $release_pins
if {$origin eq {} || [dict size $pin_x] != [llength [ports_matching bt_*]]} {
  error "Release 1.2's pins: [dict size $pin_x] box-test pins and slice 0 at '$origin' for [llength [ports_matching bt_*]] ports"
}
set die_top [microns [[$block getDieArea] yMax]]
dict for {name x} $pin_x {
  place_pin -pin_name $name -layer M5 -location [list [microns [expr {$x - $origin}]] $die_top] \
    -force_to_die_boundary
}
# Pins may stand on adjacent M5 tracks, because the bank's output and the
# return port bring 1,046 pins to 81 um of edge.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
