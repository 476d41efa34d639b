set block_views {traversal_slice}

# floorplan
# Slices of 166.104 x 165.78 um with channels of 6 um to the die edge and
# 10.248 um between the two of a row leave a spine of 102 um. The eastern
# slices start on a multiple of the M5 pitch, so the pins of mirrored copies
# stay on the top's tracks, and the core holds a whole number of sites.
set die_area {0 0 354.456 445.56}
set core_area {1.512 1.35 352.944 444.21}
set slice_left {6 182.352}
set slice_bottom {6 273.78}
set macro_halo 2
set pin_channel 20
set east_band 20
set west_band 28

# placement
set place_density 0.5

# scan
# Nine chains of at most 1,201 flops stay under the slices' longest chain.
set scan_ports {32 33 34 35 36 37 38 39 40}

# spare cells
# Two groups beside each crossbar's allocator, the fill buffer, the AXI
# manager, the treelet table and the register port, with a clock gate each.
set spare_regions {
  request {u_request.u_allocator.*}
  return {u_return.hit_select*}
  fill {u_fill.*}
  axi {u_axi.*}
  treelet {u_treelet.*}
  registers {u_registers.*}
}
set spare_groups 2
set spare_level_cells {clock_gate ICGx1_ASAP7_75t_R 1}

# clock tree
set tree_trunk_buffer BUFx16f_ASAP7_75t_L
set tree_buffers BUFx12_ASAP7_75t_L
set tree_root_buffer BUFx12_ASAP7_75t_L
set tree_max_skew 30
set tree_ndr root_only

# repair
# Sign-off has read a long net's slew a fifth above the flow's extraction
# (380 against 310 ps), so the repair on the routed wires keeps this share
# of each limit in hand.
set slew_margin 20
# The repair on the top's global routes keeps a wider margin: at 20% one
# routed pin still read 322 ps in the flow's extraction, at 30% none read
# over 302 ps, and sign-off read the worst at 276 ps.
set route_slew_margin 30
# The top's long nets across the channels get the margin from the tree on,
# so that routing starts with their buffers in place.
set placed_slew_margin 20
set setup_margin 10
set hold_margin 15
# The ECO keeps 25 ps of setup in its sizing and its hold repair, towards
# the 20 ps that sign-off should show after a rebuild.
set eco_setup_margin 25
set eco_hold_margin 5
# Hold buffers come out of paths with under 30 ps of setup slack where the
# hold slack behind them exceeds 60 ps, more than the 41 ps that the largest
# of them takes at SS with the 15 ps of the hold margin on top.
set eco_recover_setup 30
set eco_recover_hold 60
# One round of the top's ECO without new buffers: hold buffers taken out
# where they are no longer needed, gates sized for setup, hold mended, and
# the driver of any net over its slew limit made stronger. A full round buffers some 700 nets that run over the
# slices, and its reroute broke more than it mended: setup fell from +35.7
# to -55.4 ps and a second round did not route.
set eco_rounds 1
set eco_repair hold

# routing
# Signals reach M7, and M8 and M9 carry only the bump straps.
set top_signal_layer M7
set route_adjustment 0.25

# views and checks
# A stage read after the clock tree is timed with the tree, so that its
# checks count the port budgets from the mean arrival at the registers.
if {[info exists env(STAGE)] && $env(STAGE) in {6_cts 7_global_route 8_detail_route 9_eco final}} {
  set ::clock_tree_built 1
}
