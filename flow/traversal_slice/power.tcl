connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The straps on M6 become the supply pins that the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 2.7 um, twice the M6 pitch, because the rails and the via
# stacks down to them carry the drop of the cells between the straps: at 5.4
# um the virus load read 0.82% against the slice's 0.6%, worst among the
# return-port buffers along the spine edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, joined by the M5
# straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
