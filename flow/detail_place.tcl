source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch

# port buffers and electrical repair
# The scan pins get their buffers here, once the chains reach them. The
# buffers are RVT, because the ports have time to spare and SLVT is capped.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx3_ASAP7_75t_R
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 5_detail_place
save_stage 5_detail_place
