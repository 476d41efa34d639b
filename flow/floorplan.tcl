source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $build/$design/synth/netlist.v
link_design $design
read_constraints

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros and pins
source $flow_dir/$design/floorplan.tcl

# rows and taps
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# power grid
source $flow_dir/$design/power.tcl
pdngen

save_stage 1_floorplan
