connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

# middle of a macro's supply pins
# Macro grids are laid from each copy's left edge, so a mirrored copy keeps
# the pattern only while the pins sit in the middle of the cell.
proc pin_middle {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set left {}
  set right {}
  foreach pin [[$master findMTerm VDD] getMPins] {
    foreach box [$pin getGeometry] {
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0}]
  if {abs(2 * $middle - [$master getWidth]) > 2} {
    error "the VDD pins of $master_name are not centred in the cell"
  }
  microns $middle
}

# spine rails and straps
# M5 pairs every 2.7 um, as in the slice: on the virus that toggles every
# bit of the crossbars in every cycle, the rails and via stacks under the
# spine's sparser straps gave 2.40% of VSS drop at the crossbar's edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# light M7 in the spine and channels
# One narrow pair in every 5.4 um, on M6's pitch, leaves nine tenths of M7
# to the crossbar's north-south wires. The dense M8 above feeds it every
# 6.25 um.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.072 -pitch 5.4 -offset 2.0

# bump meshes
# Pairs of 2 um straps, the widest that M8 and the rule deck allow, repeat
# eight times in the bump pitch, VDD 1.5625 um below or left of every bump
# centre and VSS as far above or right. Every pad then covers three straps of
# its own net on each layer, whichever net its bump carries.
set bump_first 25.0
set mesh_pitch 6.25
set mesh_first [expr {fmod($bump_first - $mesh_pitch / 4, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch $mesh_pitch \
  -offset [expr {$mesh_first - $core_bottom}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $mesh_pitch \
  -offset [expr {$mesh_first - $core_left}] -starts_with POWER

# Vias between M6 and M7 at the default pitch break the V6 spacing rule, and
# between M8 and M9 the layout's own wires, so both take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# A slice takes its supply on its M6 straps, and the IR analysis loads each
# strap at its middle. A VSS and VDD pair of M7 straddles that middle line,
# and the other pairs repeat at the slice's own 5.4 um strap pitch. M7 is
# 0.544 um, the widest in the layer's width table.
set middle [pin_middle traversal_slice]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {traversal_slice} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 \
  -offset [expr {fmod($middle - 0.308, 5.4)}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMs
# Their M4 supply bars are loaded at the middle too. M5 pairs join the bars
# across the macro from a pair on that middle, and one M7 pair above it
# reaches down from the mesh. The grids take no halo, because with one the
# core's M5 straps stop short of the macro and the rails beside it lose their
# vias.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fakeram* $name]} {
    lappend rams $name
  }
}
foreach master [lsort -unique $rams] {
  set middle [pin_middle $master]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -grid_over_boundary
  add_pdn_stripe -grid $master -layer M5 -width 0.408 -spacing 0.072 -pitch 2.4 \
    -offset [expr {fmod($middle - 0.24, 2.4)}]
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 \
    -offset [expr {$middle - 0.308}] -number_of_straps 1
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8}
}
