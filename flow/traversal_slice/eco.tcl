# hold buffer trim
# The slice's hold repair on the global routes put 3,372 buffers in on the
# Release 2.1 placement, against 1,226 on Release 2.0's, and the final
# layout filled 53.4% of the core against the 52.5% that the outline allows.
# On the extracted wires most of them had hold slack to spare. Every chain
# is trimmed here, whatever its setup slack (no path of the slice has a
# whole period of setup slack), down to 10 ps of hold at FF: sign-off read
# the slice's hold 1 ps under the flow's, and flat timing 1.4 ps under the
# slice's own (Release 2.0), against a limit of 5 ps at the level and 0
# flat. Keeping the 15 ps of the hold margin took out 1,677 buffers and
# left 53.0%; keeping 10 ps takes out 3,718 and leaves 52.3%.
source $flow_dir/hold_trim.tcl
set trim_setup 1000
set trim_hold 10
set trim_reach 10

global_route -start_incremental
if {[trim_hold_buffers]} {
  route_trimmed
} else {
  global_route -end_incremental
}
