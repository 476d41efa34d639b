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
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_araddr[0]", "axi_araddr[1]",
  "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "single-beat reads of one aligned 64-byte line: AXI4 wants the burst fields and the whole address driven"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "cfg_addr[0]", "cfg_addr[1]"]
reason = "every read is one beat, OKAY and EXOKAY are both good, and registers are whole words, as the interface says"

[power]
workload = "test=virus"
# bump feed points: the crossing of each bump's own M9 and M8 straps, 6.25 um
# from its centre, for bumps at (25 + 50i, 25 + 50j) um, VDD where i + j is even
sources.VDD = [
  ["M9", 18.75, 18.75], ["M9", 18.75, 118.75], ["M9", 18.75, 218.75], ["M9", 18.75, 318.75],
  ["M9", 18.75, 418.75], ["M9", 68.75, 68.75], ["M9", 68.75, 168.75], ["M9", 68.75, 268.75],
  ["M9", 68.75, 368.75], ["M9", 118.75, 18.75], ["M9", 118.75, 118.75], ["M9", 118.75, 218.75],
  ["M9", 118.75, 318.75], ["M9", 118.75, 418.75], ["M9", 168.75, 68.75], ["M9", 168.75, 168.75],
  ["M9", 168.75, 268.75], ["M9", 168.75, 368.75], ["M9", 218.75, 18.75], ["M9", 218.75, 118.75],
  ["M9", 218.75, 218.75], ["M9", 218.75, 318.75], ["M9", 218.75, 418.75], ["M9", 268.75, 68.75],
  ["M9", 268.75, 168.75], ["M9", 268.75, 268.75], ["M9", 268.75, 368.75], ["M9", 318.75, 18.75],
  ["M9", 318.75, 118.75], ["M9", 318.75, 218.75], ["M9", 318.75, 318.75], ["M9", 318.75, 418.75]
]
sources.VSS = [
  ["M9", 31.25, 81.25], ["M9", 31.25, 181.25], ["M9", 31.25, 281.25], ["M9", 31.25, 381.25],
  ["M9", 81.25, 31.25], ["M9", 81.25, 131.25], ["M9", 81.25, 231.25], ["M9", 81.25, 331.25],
  ["M9", 81.25, 431.25], ["M9", 131.25, 81.25], ["M9", 131.25, 181.25], ["M9", 131.25, 281.25],
  ["M9", 131.25, 381.25], ["M9", 181.25, 31.25], ["M9", 181.25, 131.25], ["M9", 181.25, 231.25],
  ["M9", 181.25, 331.25], ["M9", 181.25, 431.25], ["M9", 231.25, 81.25], ["M9", 231.25, 181.25],
  ["M9", 231.25, 281.25], ["M9", 231.25, 381.25], ["M9", 281.25, 31.25], ["M9", 281.25, 131.25],
  ["M9", 281.25, 231.25], ["M9", 281.25, 331.25], ["M9", 281.25, 431.25], ["M9", 331.25, 81.25],
  ["M9", 331.25, 181.25], ["M9", 331.25, 281.25], ["M9", 331.25, 381.25]
]
