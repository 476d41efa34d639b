set mode shift

# Shift at the 100 MHz test clock. The scan enable is left free, so that
# its network to the scan muxes, the clock gates and the SRAM enables is
# timed too. A scan test changes it only with the clock stopped, a whole
# shift period before the capture edge and a whole one before the first
# unload edge, which is the cycle timed here.

# Test mode is held high for the whole of a scan test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] traversal_slice.sdc]
