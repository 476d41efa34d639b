source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_eco

# fill
# Only plain fillers go in after routing, because decap cells can break
# spacing to the wires above them.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
check_placement -verbose

save_stage final
write_verilog $results/final.v
write_sdc $results/final.sdc
