include = "signoff/traversal_slice.limits.toml"
design = "designs/traversal_slice.json"

# the power and IR workload, a run of the testbench that prints its window
[vars]
workload = "virus"

[files]
synth = "build/traversal_slice/synth/netlist.v"
def = "build/traversal_slice/layout/final.def"
gds = "build/traversal_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/traversal_slice_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/traversal_slice_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/traversal_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# the top's fill buffer, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# port budgets of the partition, split with the top as the specification's
# partition budgets say
[[timing.port]]
name = ["bt_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["req_valid", "req_line", "req_slot"]
modes = ["func", "capture"]
output_ns = [0.0, 0.780]

[[timing.port]]
name = ["bank_hit_*", "miss_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 0.770]

[[timing.port]]
name = ["miss_line", "miss_src", "miss_slot", "bank_valid", "bank_src", "bank_slot", "bank_data"]
modes = ["func", "capture"]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["lk_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["ret_data"]
modes = ["func", "capture"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["ret_valid", "ret_kind", "ret_slot"]
modes = ["func", "capture"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["dlv_valid", "dlv_entry"]
modes = ["func", "capture"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["start_valid", "start_ray", "start_treelet", "start_root", "tl_rsp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.730]

[[timing.port]]
name = ["mrsp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["rst_n", "req_credit", "leaf_credit"]
modes = ["func", "capture"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["link_up", "done_credit"]
modes = ["func", "capture"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["tl_req_credit", "inv_start"]
modes = ["func", "capture"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["start_credit", "done_valid", "tl_req_valid", "overflow_event"]
modes = ["func", "capture"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["done_ray", "done_status", "leaf_valid", "leaf_ray", "leaf_line", "leaf_count", "tl_req_treelet", "tl_req_slot", "dlv_credit", "inv_busy"]
modes = ["func", "capture"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The box-test unit copies the whole header into the hit result, but the
# slice takes the children's treelet from the node line as it leaves, so the
# child-treelet field of the hit result is not read. The clock gates follow
# scan_en, so test_mode is not read either.
[[allow]]
what = "unread_input"
names = ["bt_hit_node[72]", "bt_hit_node[73]", "bt_hit_node[74]", "bt_hit_node[75]",
  "bt_hit_node[76]", "bt_hit_node[77]", "bt_hit_node[78]", "bt_hit_node[79]", "test_mode"]
reason = "fields that the interface carries and the slice takes elsewhere"

[power]
workload = "test=$workload"
# the steady window of the workload, after the rays have filled every slot
from_ns = "${workload}_from_ns"
to_ns = "${workload}_to_ns"

# the hand-off views of the release, as make handoff writes them
[[rebuilt]]
committed = "views/traversal_slice/*.lef"
built = "build/handoff/traversal_slice/*.lef"

[[rebuilt]]
committed = "views/traversal_slice/*.lib"
built = "build/handoff/traversal_slice/*.lib"

[[rebuilt]]
committed = "views/traversal_slice/*.sdc"
built = "build/handoff/traversal_slice/*.sdc"
