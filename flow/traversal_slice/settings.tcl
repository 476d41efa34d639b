set block_views {}

# floorplan
# A core of 163.08 x 163.08 um (3,020 sites by 604 rows) holds the macros
# and the routed cells at 52%. The die is 166.104 um wide, an odd multiple
# of half the M5 pitch, so that the M5 pins of a copy mirrored about the y
# axis land on the top's M5 tracks.
set die_area {0 0 166.104 165.78}
set core_area {1.512 1.35 164.592 164.43}
set macro_halo 2
set pin_channel 20
set south_band 12

# placement
set place_density 0.62

# scan
set scan_ports {0 1 2 3 4 5 6 7}

# spare cells
# Two groups beside the bank's control, its tag compare, the child pick of
# the hit path and the stack.
set spare_regions {
  control {u_control.*}
  tags {u_bank.u_tags* u_bank.check_line*}
  pick {u_hit_path.*}
  stack {u_stack*}
}
set spare_groups 2
set spare_level_cells {}

# clock tree
# An LVT BUFx12 tree on M5 wires gives about 270 ps of insertion at SS.
set tree_buffers BUFx12_ASAP7_75t_L
set tree_root_buffer BUFx12_ASAP7_75t_L
set tree_max_skew 30
set tree_ndr root_only

# repair
# Sign-off has read a long net's slew a fifth above the flow's extraction
# (380 against 310 ps), so the repair on the routed wires keeps this share
# of each limit in hand.
set slew_margin 20
set route_slew_margin 20
set placed_slew_margin 0
set setup_margin 10
set hold_margin 15
set eco_setup_margin 5
set eco_hold_margin 5
set eco_rounds 3

# routing
# Signals stay on M6 and below, where the M6 straps are the supply pins.
set top_signal_layer M6
set route_adjustment 0.25

# views and checks
# A stage read after the clock tree is timed with the tree, so that its
# views carry the tree's latency and its port budgets count from the mean
# arrival at the registers.
if {[info exists env(STAGE)] && $env(STAGE) in {6_cts 7_global_route 8_detail_route 9_eco final}} {
  set ::clock_tree_built 1
}
