set mode func

# Mission mode: every scan flop takes its functional input and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Mission mode: test mode is off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] traversal_slice.sdc]
