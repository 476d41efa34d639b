include = "signoff/node_addresser.limits.toml"
design = "designs/node_addresser.json"

[files]
synth = "build/node_addresser/synth/netlist.v"
def = "build/node_addresser/layout/final.def"
gds = "build/node_addresser/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/node_addresser_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/node_addresser_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/node_addresser_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "traversal_slice"
lef = "build/traversal_slice/views/traversal_slice.lef"
gds = "build/traversal_slice/layout/final.gds"
lib = { slow = "build/traversal_slice/views/traversal_slice_slow.lib", fast = "build/traversal_slice/views/traversal_slice_fast.lib", typical = "build/traversal_slice/views/traversal_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "constant_output"
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*"]
reason = "single-beat reads of one 64-byte line: AXI4 wants the burst fields driven"

[power]
workload = "test=virus"
