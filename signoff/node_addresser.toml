include = ["signoff/node_addresser.limits.toml", "signoff/node_addresser.common.toml"]
design = "designs/node_addresser.json"

[files]
synth = "build/node_addresser/synth/netlist.v"
def = "build/node_addresser/layout/final.def"
gds = "build/node_addresser/layout/final.gds"
