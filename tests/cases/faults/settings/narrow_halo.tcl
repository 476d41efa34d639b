
# deliberate test bug: a halo below the specification's 2 um
set macro_halo 1
