connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]

# spine rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die
# The slices draw their current through their M6 straps, so every M7 strap
# that crosses them feeds them. Pairs of 1.2 um straps every 5.4 um keep the
# path from any slice strap to an M8 strap of its net short and wide.
set offset 2.0
add_pdn_stripe -grid core -layer M7 -width 1.2 -spacing 1.5 -pitch 5.4 -offset $offset

# bump straps
# The bumps sit at (25 + 50i, 25 + 50j) um, VDD where i + j is even. M9
# pairs run 6.25 um either side of each bump column and M8 pairs either side
# of each bump row, VDD first, so that under every bump a strap of its own
# net on M9 crosses one on M8.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 10.5 -pitch 25 \
  -offset [expr {18.75 - $core_bottom}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25 \
  -offset [expr {18.75 - $core_left}] -starts_with POWER

# Vias between M6 and M7 at the default pitch break the V6 spacing rule, and
# between M8 and M9 the layout's own wires, so both take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice brings its supply on its own M6 straps, which the top's M7
# crosses.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {traversal_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
