set block_views {}

# floorplan
# A core of 160.92 x 160.92 um (2,980 sites by 596 rows) holds the macros
# and cells at 52% once the clock tree and hold repair are in. The die is
# 163.944 um wide, an odd multiple of half the M5 pitch, so that the M5 pins
# of a copy mirrored about the y axis land on the top's M5 tracks.
set die_area {0 0 163.944 163.62}
set core_area {1.512 1.35 162.432 162.27}
set macro_halo 2
set pin_channel 20
set south_band 12

# placement
set place_density 0.62

# scan
set scan_ports {0 1 2 3 4 5 6 7}
