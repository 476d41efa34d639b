include = ["signoff/node_addresser.limits.toml", "signoff/node_addresser.common.toml"]
design = "designs/node_addresser_eco1.json"

[files]
synth = "build/node_addresser_eco1/synth/netlist.v"
def = "build/node_addresser_eco1/layout/final.def"
gds = "build/node_addresser_eco1/layout/final.gds"

# Release 1.2 is a metal-only change of the Release 1.1 top, rebuilt from
# its own sources: cells, M1 and the supply layers above the signal routing
# stay as they were, and only the nets of the change are routed again.
[frozen]
start = "build/node_addresser/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1", "V7", "M8", "V8", "M9"]
# The nets of the change, and only they, get new V1 vias, whose M1
# enclosures stand on the cells' M1 pins: the spares' tie nets, the new
# nets and seven of the eight Release 1.1 nets that the patch reads (the
# eighth kept its vias). The merged M1 mask is the same in both GDS files
# (make eco1-masks).
except = ["eco1_*", "spare_registers_*_low_*", "_02333_", "_39676_", "_31787_", "_31789_", "_31791_",
  "_31798_", "_31903_"]
reason = "a metal-only ECO: spare cells take the change, and no cell, filler, rail or strap moves; the nets excepted are the change's own, whose new V1 vias land on M1 pins without changing the M1 mask"

# the metal-only rule as figures of the frozen check; the project's checks
# add the spares used (targets-final) and the masks changed (eco1-masks)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
