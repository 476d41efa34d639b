include = ["signoff/node_addresser.limits.toml", "signoff/node_addresser.common.toml"]
design = "designs/node_addresser.json"

[files]
synth = "build/node_addresser/synth/netlist.v"
def = "build/node_addresser/layout/final.def"
gds = "build/node_addresser/layout/final.gds"

# Release 1.3 is laid out anew around Release 1.2's pins: its ports, pin
# shapes, pin order and outline must equal those of that layout, which the
# start file holds (outline, rows, macros and pins only).
[frozen]
start = "flow/node_addresser/release-1.2.pins.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the hand-off views of the release, as make handoff writes them
[[rebuilt]]
committed = "views/node_addresser/*.lef"
built = "build/handoff/node_addresser/*.lef"

[[rebuilt]]
committed = "views/node_addresser/*.lib"
built = "build/handoff/node_addresser/*.lib"

[[rebuilt]]
committed = "views/node_addresser/*.sdc"
built = "build/handoff/node_addresser/*.sdc"
