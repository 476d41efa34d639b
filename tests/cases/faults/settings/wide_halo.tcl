
# deliberate test bug: a halo wider than the one the floorplan was built with
set macro_halo 3
