set mode capture

# At-speed capture: every scan flop takes its functional input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held high for the whole of a scan test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] traversal_slice.sdc]
