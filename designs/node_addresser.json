{
  "top": "node_addresser",
  "files": [
    "rtl/node_addresser.v",
    "rtl/top_allocator.v",
    "rtl/top_axi_read.v",
    "rtl/top_dispatch.v",
    "rtl/top_encode.v",
    "rtl/top_event_counter.v",
    "rtl/top_fill_buffer.v",
    "rtl/top_fill_scheduler.v",
    "rtl/top_fill_table.v",
    "rtl/top_invalidate.v",
    "rtl/top_leaf_pipe.v",
    "rtl/top_lowest_one.v",
    "rtl/top_miss_cam.v",
    "rtl/top_miss_queue.v",
    "rtl/top_miss_response.v",
    "rtl/top_ray_table.v",
    "rtl/top_registers.v",
    "rtl/top_request_queue.v",
    "rtl/top_request_xbar.v",
    "rtl/top_reset.v",
    "rtl/top_return_xbar.v",
    "rtl/top_round_robin.v",
    "rtl/top_treelet_table.v",
    "rtl/sram_64x256.v",
    "rtl/traversal_slice.v",
    "rtl/slice_arbiter.v",
    "rtl/slice_control.v",
    "rtl/slice_encode.v",
    "rtl/slice_first.v",
    "rtl/slice_hit_path.v",
    "rtl/slice_leaf_queue.v",
    "rtl/slice_lowest.v",
    "rtl/slice_pick.v",
    "rtl/slice_ray.v",
    "rtl/slice_requests.v",
    "rtl/slice_return.v",
    "rtl/slice_stack.v",
    "rtl/cache_bank.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "node_addresser_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/axi_memory.sv",
      "tb/box_test_unit.sv",
      "tb/dispatcher.sv",
      "tb/primitive_unit.sv",
      "tb/register_master.sv",
      "tb/node_addresser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=hits",
      "+test=hits_random",
      "+test=misses",
      "+test=treelet",
      "+test=overflow",
      "+test=registers",
      "+test=reset",
      "+test=fill_virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/refmodel.py",
  "macros": [
    "traversal_slice",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/node_addresser/settings.tcl",
    "sdc": [
      "constraints/node_addresser_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_slice_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}