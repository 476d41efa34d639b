
# deliberate test bug: an exception on a register that does not exist
set_false_path -to [get_pins u_nowhere/D]
