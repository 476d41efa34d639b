# The top's sign-off settings that every configuration of the top shares:
# the released layout's and each metal-only ECO's.

# the power and IR workload, a run of the testbench that prints its window
[vars]
workload = "virus"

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
workload = "test=$workload"
# each slice at the virus power that the slice's own sign-off power check
# measured at 1.000 ns on the Release 2.1 slice (64.817 mW, run power-11),
# rounded up, so that the top counts it even where its build holds no whole
# slice run; make slice-power fails if a slice run measures more
macro_mw.traversal_slice = 65.0
# the steady window of the workload, after the rays have filled every slot
from_ns = "${workload}_from_ns"
to_ns = "${workload}_to_ns"
# bump feed points: every crossing of a bump's own M9 and M8 straps wholly
# under its 18 um pad, for bumps at (25 + 50i, 25 + 50j) um, VDD where i + j
# is even. scripts/feed_points.py writes both lists from the floorplan's DEF.
sources.VDD = [
  ["M9", 17.188, 17.188], ["M9", 17.188, 23.438], ["M9", 17.188, 29.688], ["M9", 23.438, 17.188],
  ["M9", 23.438, 23.438], ["M9", 23.438, 29.688], ["M9", 29.688, 17.188], ["M9", 29.688, 23.438],
  ["M9", 29.688, 29.688], ["M9", 17.188, 117.188], ["M9", 17.188, 123.438], ["M9", 17.188, 129.688],
  ["M9", 23.438, 117.188], ["M9", 23.438, 123.438], ["M9", 23.438, 129.688], ["M9", 29.688, 117.188],
  ["M9", 29.688, 123.438], ["M9", 29.688, 129.688], ["M9", 17.188, 217.188], ["M9", 17.188, 223.438],
  ["M9", 17.188, 229.688], ["M9", 23.438, 217.188], ["M9", 23.438, 223.438], ["M9", 23.438, 229.688],
  ["M9", 29.688, 217.188], ["M9", 29.688, 223.438], ["M9", 29.688, 229.688], ["M9", 17.188, 317.188],
  ["M9", 17.188, 323.438], ["M9", 17.188, 329.688], ["M9", 23.438, 317.188], ["M9", 23.438, 323.438],
  ["M9", 23.438, 329.688], ["M9", 29.688, 317.188], ["M9", 29.688, 323.438], ["M9", 29.688, 329.688],
  ["M9", 17.188, 417.188], ["M9", 17.188, 423.438], ["M9", 17.188, 429.688], ["M9", 23.438, 417.188],
  ["M9", 23.438, 423.438], ["M9", 23.438, 429.688], ["M9", 29.688, 417.188], ["M9", 29.688, 423.438],
  ["M9", 29.688, 429.688], ["M9", 67.188, 67.188], ["M9", 67.188, 73.438], ["M9", 67.188, 79.688],
  ["M9", 73.438, 67.188], ["M9", 73.438, 73.438], ["M9", 73.438, 79.688], ["M9", 79.688, 67.188],
  ["M9", 79.688, 73.438], ["M9", 79.688, 79.688], ["M9", 67.188, 167.188], ["M9", 67.188, 173.438],
  ["M9", 67.188, 179.688], ["M9", 73.438, 167.188], ["M9", 73.438, 173.438], ["M9", 73.438, 179.688],
  ["M9", 79.688, 167.188], ["M9", 79.688, 173.438], ["M9", 79.688, 179.688], ["M9", 67.188, 267.188],
  ["M9", 67.188, 273.438], ["M9", 67.188, 279.688], ["M9", 73.438, 267.188], ["M9", 73.438, 273.438],
  ["M9", 73.438, 279.688], ["M9", 79.688, 267.188], ["M9", 79.688, 273.438], ["M9", 79.688, 279.688],
  ["M9", 67.188, 367.188], ["M9", 67.188, 373.438], ["M9", 67.188, 379.688], ["M9", 73.438, 367.188],
  ["M9", 73.438, 373.438], ["M9", 73.438, 379.688], ["M9", 79.688, 367.188], ["M9", 79.688, 373.438],
  ["M9", 79.688, 379.688], ["M9", 117.188, 17.188], ["M9", 117.188, 23.438], ["M9", 117.188, 29.688],
  ["M9", 123.438, 17.188], ["M9", 123.438, 23.438], ["M9", 123.438, 29.688], ["M9", 129.688, 17.188],
  ["M9", 129.688, 23.438], ["M9", 129.688, 29.688], ["M9", 117.188, 117.188], ["M9", 117.188, 123.438],
  ["M9", 117.188, 129.688], ["M9", 123.438, 117.188], ["M9", 123.438, 123.438], ["M9", 123.438, 129.688],
  ["M9", 129.688, 117.188], ["M9", 129.688, 123.438], ["M9", 129.688, 129.688], ["M9", 117.188, 217.188],
  ["M9", 117.188, 223.438], ["M9", 117.188, 229.688], ["M9", 123.438, 217.188], ["M9", 123.438, 223.438],
  ["M9", 123.438, 229.688], ["M9", 129.688, 217.188], ["M9", 129.688, 223.438], ["M9", 129.688, 229.688],
  ["M9", 117.188, 317.188], ["M9", 117.188, 323.438], ["M9", 117.188, 329.688], ["M9", 123.438, 317.188],
  ["M9", 123.438, 323.438], ["M9", 123.438, 329.688], ["M9", 129.688, 317.188], ["M9", 129.688, 323.438],
  ["M9", 129.688, 329.688], ["M9", 117.188, 417.188], ["M9", 117.188, 423.438], ["M9", 117.188, 429.688],
  ["M9", 123.438, 417.188], ["M9", 123.438, 423.438], ["M9", 123.438, 429.688], ["M9", 129.688, 417.188],
  ["M9", 129.688, 423.438], ["M9", 129.688, 429.688], ["M9", 167.188, 67.188], ["M9", 167.188, 73.438],
  ["M9", 167.188, 79.688], ["M9", 173.438, 67.188], ["M9", 173.438, 73.438], ["M9", 173.438, 79.688],
  ["M9", 179.688, 67.188], ["M9", 179.688, 73.438], ["M9", 179.688, 79.688], ["M9", 167.188, 167.188],
  ["M9", 167.188, 173.438], ["M9", 167.188, 179.688], ["M9", 173.438, 167.188], ["M9", 173.438, 173.438],
  ["M9", 173.438, 179.688], ["M9", 179.688, 167.188], ["M9", 179.688, 173.438], ["M9", 179.688, 179.688],
  ["M9", 167.188, 267.188], ["M9", 167.188, 273.438], ["M9", 167.188, 279.688], ["M9", 173.438, 267.188],
  ["M9", 173.438, 273.438], ["M9", 173.438, 279.688], ["M9", 179.688, 267.188], ["M9", 179.688, 273.438],
  ["M9", 179.688, 279.688], ["M9", 167.188, 367.188], ["M9", 167.188, 373.438], ["M9", 167.188, 379.688],
  ["M9", 173.438, 367.188], ["M9", 173.438, 373.438], ["M9", 173.438, 379.688], ["M9", 179.688, 367.188],
  ["M9", 179.688, 373.438], ["M9", 179.688, 379.688], ["M9", 217.188, 17.188], ["M9", 217.188, 23.438],
  ["M9", 217.188, 29.688], ["M9", 223.438, 17.188], ["M9", 223.438, 23.438], ["M9", 223.438, 29.688],
  ["M9", 229.688, 17.188], ["M9", 229.688, 23.438], ["M9", 229.688, 29.688], ["M9", 217.188, 117.188],
  ["M9", 217.188, 123.438], ["M9", 217.188, 129.688], ["M9", 223.438, 117.188], ["M9", 223.438, 123.438],
  ["M9", 223.438, 129.688], ["M9", 229.688, 117.188], ["M9", 229.688, 123.438], ["M9", 229.688, 129.688],
  ["M9", 217.188, 217.188], ["M9", 217.188, 223.438], ["M9", 217.188, 229.688], ["M9", 223.438, 217.188],
  ["M9", 223.438, 223.438], ["M9", 223.438, 229.688], ["M9", 229.688, 217.188], ["M9", 229.688, 223.438],
  ["M9", 229.688, 229.688], ["M9", 217.188, 317.188], ["M9", 217.188, 323.438], ["M9", 217.188, 329.688],
  ["M9", 223.438, 317.188], ["M9", 223.438, 323.438], ["M9", 223.438, 329.688], ["M9", 229.688, 317.188],
  ["M9", 229.688, 323.438], ["M9", 229.688, 329.688], ["M9", 217.188, 417.188], ["M9", 217.188, 423.438],
  ["M9", 217.188, 429.688], ["M9", 223.438, 417.188], ["M9", 223.438, 423.438], ["M9", 223.438, 429.688],
  ["M9", 229.688, 417.188], ["M9", 229.688, 423.438], ["M9", 229.688, 429.688], ["M9", 267.188, 67.188],
  ["M9", 267.188, 73.438], ["M9", 267.188, 79.688], ["M9", 273.438, 67.188], ["M9", 273.438, 73.438],
  ["M9", 273.438, 79.688], ["M9", 279.688, 67.188], ["M9", 279.688, 73.438], ["M9", 279.688, 79.688],
  ["M9", 267.188, 167.188], ["M9", 267.188, 173.438], ["M9", 267.188, 179.688], ["M9", 273.438, 167.188],
  ["M9", 273.438, 173.438], ["M9", 273.438, 179.688], ["M9", 279.688, 167.188], ["M9", 279.688, 173.438],
  ["M9", 279.688, 179.688], ["M9", 267.188, 267.188], ["M9", 267.188, 273.438], ["M9", 267.188, 279.688],
  ["M9", 273.438, 267.188], ["M9", 273.438, 273.438], ["M9", 273.438, 279.688], ["M9", 279.688, 267.188],
  ["M9", 279.688, 273.438], ["M9", 279.688, 279.688], ["M9", 267.188, 367.188], ["M9", 267.188, 373.438],
  ["M9", 267.188, 379.688], ["M9", 273.438, 367.188], ["M9", 273.438, 373.438], ["M9", 273.438, 379.688],
  ["M9", 279.688, 367.188], ["M9", 279.688, 373.438], ["M9", 279.688, 379.688], ["M9", 317.188, 17.188],
  ["M9", 317.188, 23.438], ["M9", 317.188, 29.688], ["M9", 323.438, 17.188], ["M9", 323.438, 23.438],
  ["M9", 323.438, 29.688], ["M9", 329.688, 17.188], ["M9", 329.688, 23.438], ["M9", 329.688, 29.688],
  ["M9", 317.188, 117.188], ["M9", 317.188, 123.438], ["M9", 317.188, 129.688], ["M9", 323.438, 117.188],
  ["M9", 323.438, 123.438], ["M9", 323.438, 129.688], ["M9", 329.688, 117.188], ["M9", 329.688, 123.438],
  ["M9", 329.688, 129.688], ["M9", 317.188, 217.188], ["M9", 317.188, 223.438], ["M9", 317.188, 229.688],
  ["M9", 323.438, 217.188], ["M9", 323.438, 223.438], ["M9", 323.438, 229.688], ["M9", 329.688, 217.188],
  ["M9", 329.688, 223.438], ["M9", 329.688, 229.688], ["M9", 317.188, 317.188], ["M9", 317.188, 323.438],
  ["M9", 317.188, 329.688], ["M9", 323.438, 317.188], ["M9", 323.438, 323.438], ["M9", 323.438, 329.688],
  ["M9", 329.688, 317.188], ["M9", 329.688, 323.438], ["M9", 329.688, 329.688], ["M9", 317.188, 417.188],
  ["M9", 317.188, 423.438], ["M9", 317.188, 429.688], ["M9", 323.438, 417.188], ["M9", 323.438, 423.438],
  ["M9", 323.438, 429.688], ["M9", 329.688, 417.188], ["M9", 329.688, 423.438], ["M9", 329.688, 429.688]
]
sources.VSS = [
  ["M9", 20.313, 70.313], ["M9", 20.313, 76.563], ["M9", 20.313, 82.813], ["M9", 26.563, 70.313],
  ["M9", 26.563, 76.563], ["M9", 26.563, 82.813], ["M9", 32.813, 70.313], ["M9", 32.813, 76.563],
  ["M9", 32.813, 82.813], ["M9", 20.313, 170.313], ["M9", 20.313, 176.563], ["M9", 20.313, 182.813],
  ["M9", 26.563, 170.313], ["M9", 26.563, 176.563], ["M9", 26.563, 182.813], ["M9", 32.813, 170.313],
  ["M9", 32.813, 176.563], ["M9", 32.813, 182.813], ["M9", 20.313, 270.313], ["M9", 20.313, 276.563],
  ["M9", 20.313, 282.813], ["M9", 26.563, 270.313], ["M9", 26.563, 276.563], ["M9", 26.563, 282.813],
  ["M9", 32.813, 270.313], ["M9", 32.813, 276.563], ["M9", 32.813, 282.813], ["M9", 20.313, 370.313],
  ["M9", 20.313, 376.563], ["M9", 20.313, 382.813], ["M9", 26.563, 370.313], ["M9", 26.563, 376.563],
  ["M9", 26.563, 382.813], ["M9", 32.813, 370.313], ["M9", 32.813, 376.563], ["M9", 32.813, 382.813],
  ["M9", 70.313, 20.313], ["M9", 70.313, 26.563], ["M9", 70.313, 32.813], ["M9", 76.563, 20.313],
  ["M9", 76.563, 26.563], ["M9", 76.563, 32.813], ["M9", 82.813, 20.313], ["M9", 82.813, 26.563],
  ["M9", 82.813, 32.813], ["M9", 70.313, 120.313], ["M9", 70.313, 126.563], ["M9", 70.313, 132.813],
  ["M9", 76.563, 120.313], ["M9", 76.563, 126.563], ["M9", 76.563, 132.813], ["M9", 82.813, 120.313],
  ["M9", 82.813, 126.563], ["M9", 82.813, 132.813], ["M9", 70.313, 220.313], ["M9", 70.313, 226.563],
  ["M9", 70.313, 232.813], ["M9", 76.563, 220.313], ["M9", 76.563, 226.563], ["M9", 76.563, 232.813],
  ["M9", 82.813, 220.313], ["M9", 82.813, 226.563], ["M9", 82.813, 232.813], ["M9", 70.313, 320.313],
  ["M9", 70.313, 326.563], ["M9", 70.313, 332.813], ["M9", 76.563, 320.313], ["M9", 76.563, 326.563],
  ["M9", 76.563, 332.813], ["M9", 82.813, 320.313], ["M9", 82.813, 326.563], ["M9", 82.813, 332.813],
  ["M9", 70.313, 420.313], ["M9", 70.313, 426.563], ["M9", 70.313, 432.813], ["M9", 76.563, 420.313],
  ["M9", 76.563, 426.563], ["M9", 76.563, 432.813], ["M9", 82.813, 420.313], ["M9", 82.813, 426.563],
  ["M9", 82.813, 432.813], ["M9", 120.313, 70.313], ["M9", 120.313, 76.563], ["M9", 120.313, 82.813],
  ["M9", 126.563, 70.313], ["M9", 126.563, 76.563], ["M9", 126.563, 82.813], ["M9", 132.813, 70.313],
  ["M9", 132.813, 76.563], ["M9", 132.813, 82.813], ["M9", 120.313, 170.313], ["M9", 120.313, 176.563],
  ["M9", 120.313, 182.813], ["M9", 126.563, 170.313], ["M9", 126.563, 176.563], ["M9", 126.563, 182.813],
  ["M9", 132.813, 170.313], ["M9", 132.813, 176.563], ["M9", 132.813, 182.813], ["M9", 120.313, 270.313],
  ["M9", 120.313, 276.563], ["M9", 120.313, 282.813], ["M9", 126.563, 270.313], ["M9", 126.563, 276.563],
  ["M9", 126.563, 282.813], ["M9", 132.813, 270.313], ["M9", 132.813, 276.563], ["M9", 132.813, 282.813],
  ["M9", 120.313, 370.313], ["M9", 120.313, 376.563], ["M9", 120.313, 382.813], ["M9", 126.563, 370.313],
  ["M9", 126.563, 376.563], ["M9", 126.563, 382.813], ["M9", 132.813, 370.313], ["M9", 132.813, 376.563],
  ["M9", 132.813, 382.813], ["M9", 170.313, 20.313], ["M9", 170.313, 26.563], ["M9", 170.313, 32.813],
  ["M9", 176.563, 20.313], ["M9", 176.563, 26.563], ["M9", 176.563, 32.813], ["M9", 182.813, 20.313],
  ["M9", 182.813, 26.563], ["M9", 182.813, 32.813], ["M9", 170.313, 120.313], ["M9", 170.313, 126.563],
  ["M9", 170.313, 132.813], ["M9", 176.563, 120.313], ["M9", 176.563, 126.563], ["M9", 176.563, 132.813],
  ["M9", 182.813, 120.313], ["M9", 182.813, 126.563], ["M9", 182.813, 132.813], ["M9", 170.313, 220.313],
  ["M9", 170.313, 226.563], ["M9", 170.313, 232.813], ["M9", 176.563, 220.313], ["M9", 176.563, 226.563],
  ["M9", 176.563, 232.813], ["M9", 182.813, 220.313], ["M9", 182.813, 226.563], ["M9", 182.813, 232.813],
  ["M9", 170.313, 320.313], ["M9", 170.313, 326.563], ["M9", 170.313, 332.813], ["M9", 176.563, 320.313],
  ["M9", 176.563, 326.563], ["M9", 176.563, 332.813], ["M9", 182.813, 320.313], ["M9", 182.813, 326.563],
  ["M9", 182.813, 332.813], ["M9", 170.313, 420.313], ["M9", 170.313, 426.563], ["M9", 170.313, 432.813],
  ["M9", 176.563, 420.313], ["M9", 176.563, 426.563], ["M9", 176.563, 432.813], ["M9", 182.813, 420.313],
  ["M9", 182.813, 426.563], ["M9", 182.813, 432.813], ["M9", 220.313, 70.313], ["M9", 220.313, 76.563],
  ["M9", 220.313, 82.813], ["M9", 226.563, 70.313], ["M9", 226.563, 76.563], ["M9", 226.563, 82.813],
  ["M9", 232.813, 70.313], ["M9", 232.813, 76.563], ["M9", 232.813, 82.813], ["M9", 220.313, 170.313],
  ["M9", 220.313, 176.563], ["M9", 220.313, 182.813], ["M9", 226.563, 170.313], ["M9", 226.563, 176.563],
  ["M9", 226.563, 182.813], ["M9", 232.813, 170.313], ["M9", 232.813, 176.563], ["M9", 232.813, 182.813],
  ["M9", 220.313, 270.313], ["M9", 220.313, 276.563], ["M9", 220.313, 282.813], ["M9", 226.563, 270.313],
  ["M9", 226.563, 276.563], ["M9", 226.563, 282.813], ["M9", 232.813, 270.313], ["M9", 232.813, 276.563],
  ["M9", 232.813, 282.813], ["M9", 220.313, 370.313], ["M9", 220.313, 376.563], ["M9", 220.313, 382.813],
  ["M9", 226.563, 370.313], ["M9", 226.563, 376.563], ["M9", 226.563, 382.813], ["M9", 232.813, 370.313],
  ["M9", 232.813, 376.563], ["M9", 232.813, 382.813], ["M9", 270.313, 20.313], ["M9", 270.313, 26.563],
  ["M9", 270.313, 32.813], ["M9", 276.563, 20.313], ["M9", 276.563, 26.563], ["M9", 276.563, 32.813],
  ["M9", 282.813, 20.313], ["M9", 282.813, 26.563], ["M9", 282.813, 32.813], ["M9", 270.313, 120.313],
  ["M9", 270.313, 126.563], ["M9", 270.313, 132.813], ["M9", 276.563, 120.313], ["M9", 276.563, 126.563],
  ["M9", 276.563, 132.813], ["M9", 282.813, 120.313], ["M9", 282.813, 126.563], ["M9", 282.813, 132.813],
  ["M9", 270.313, 220.313], ["M9", 270.313, 226.563], ["M9", 270.313, 232.813], ["M9", 276.563, 220.313],
  ["M9", 276.563, 226.563], ["M9", 276.563, 232.813], ["M9", 282.813, 220.313], ["M9", 282.813, 226.563],
  ["M9", 282.813, 232.813], ["M9", 270.313, 320.313], ["M9", 270.313, 326.563], ["M9", 270.313, 332.813],
  ["M9", 276.563, 320.313], ["M9", 276.563, 326.563], ["M9", 276.563, 332.813], ["M9", 282.813, 320.313],
  ["M9", 282.813, 326.563], ["M9", 282.813, 332.813], ["M9", 270.313, 420.313], ["M9", 270.313, 426.563],
  ["M9", 270.313, 432.813], ["M9", 276.563, 420.313], ["M9", 276.563, 426.563], ["M9", 276.563, 432.813],
  ["M9", 282.813, 420.313], ["M9", 282.813, 426.563], ["M9", 282.813, 432.813], ["M9", 320.313, 70.313],
  ["M9", 320.313, 76.563], ["M9", 320.313, 82.813], ["M9", 326.563, 70.313], ["M9", 326.563, 76.563],
  ["M9", 326.563, 82.813], ["M9", 332.813, 70.313], ["M9", 332.813, 76.563], ["M9", 332.813, 82.813],
  ["M9", 320.313, 170.313], ["M9", 320.313, 176.563], ["M9", 320.313, 182.813], ["M9", 326.563, 170.313],
  ["M9", 326.563, 176.563], ["M9", 326.563, 182.813], ["M9", 332.813, 170.313], ["M9", 332.813, 176.563],
  ["M9", 332.813, 182.813], ["M9", 320.313, 270.313], ["M9", 320.313, 276.563], ["M9", 320.313, 282.813],
  ["M9", 326.563, 270.313], ["M9", 326.563, 276.563], ["M9", 326.563, 282.813], ["M9", 332.813, 270.313],
  ["M9", 332.813, 276.563], ["M9", 332.813, 282.813], ["M9", 320.313, 370.313], ["M9", 320.313, 376.563],
  ["M9", 320.313, 382.813], ["M9", 326.563, 370.313], ["M9", 326.563, 376.563], ["M9", 326.563, 382.813],
  ["M9", 332.813, 370.313], ["M9", 332.813, 376.563], ["M9", 332.813, 382.813]
]
