set mode shift

# Shift: every scan flop takes its scan input, the clock gates pass the
# clock and the SRAM enables are held low, so only the chains are timed, at
# the 100 MHz shift clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high for the whole of a scan test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] traversal_slice.sdc]
