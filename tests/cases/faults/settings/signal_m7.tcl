
# deliberate test bug: slice signals allowed onto M7, the top's layer
set top_signal_layer M7
