set block_views {traversal_slice}

# floorplan
# Slices of 163.944 x 163.62 um with channels of 6 um to the die edge and
# about 10 um between the two of a row leave a spine of 102 um. The eastern
# slices start on a multiple of the M5 pitch, so the pins of mirrored copies
# stay on the top's tracks.
set die_area {0 0 349.92 441.24}
set core_area {1.512 1.35 348.408 439.89}
set slice_left {6 179.952}
set slice_bottom {6 271.62}
set macro_halo 2
set pin_channel 20
set east_band 20
set west_band 28

# placement
set place_density 0.62

# scan
set scan_ports {32 33 34 35 36 37}
