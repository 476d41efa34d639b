
# deliberate test bug: one scan port short of the slice's eight chains
set scan_ports {0 1 2 3 4 5 6}
