{
  "top": "node_addresser",
  "files": [
    "build/eco1/src/rtl/node_addresser.v",
    "build/eco1/src/rtl/top_allocator.v",
    "build/eco1/src/rtl/top_axi_read.v",
    "build/eco1/src/rtl/top_dispatch.v",
    "build/eco1/src/rtl/top_encode.v",
    "build/eco1/src/rtl/top_event_counter.v",
    "build/eco1/src/rtl/top_fill_buffer.v",
    "build/eco1/src/rtl/top_fill_scheduler.v",
    "build/eco1/src/rtl/top_fill_table.v",
    "build/eco1/src/rtl/top_invalidate.v",
    "build/eco1/src/rtl/top_leaf_pipe.v",
    "build/eco1/src/rtl/top_lowest_one.v",
    "build/eco1/src/rtl/top_miss_cam.v",
    "build/eco1/src/rtl/top_miss_queue.v",
    "build/eco1/src/rtl/top_miss_response.v",
    "build/eco1/src/rtl/top_ray_table.v",
    "build/eco1/src/rtl/top_registers.v",
    "build/eco1/src/rtl/top_request_queue.v",
    "build/eco1/src/rtl/top_request_xbar.v",
    "build/eco1/src/rtl/top_reset.v",
    "build/eco1/src/rtl/top_return_xbar.v",
    "build/eco1/src/rtl/top_round_robin.v",
    "build/eco1/src/rtl/top_treelet_table.v",
    "build/eco1/src/rtl/sram_64x256.v",
    "build/eco1/src/rtl/traversal_slice.v",
    "build/eco1/src/rtl/slice_arbiter.v",
    "build/eco1/src/rtl/slice_control.v",
    "build/eco1/src/rtl/slice_encode.v",
    "build/eco1/src/rtl/slice_first.v",
    "build/eco1/src/rtl/slice_hit_path.v",
    "build/eco1/src/rtl/slice_leaf_queue.v",
    "build/eco1/src/rtl/slice_lowest.v",
    "build/eco1/src/rtl/slice_pick.v",
    "build/eco1/src/rtl/slice_ray.v",
    "build/eco1/src/rtl/slice_requests.v",
    "build/eco1/src/rtl/slice_return.v",
    "build/eco1/src/rtl/slice_stack.v",
    "build/eco1/src/rtl/cache_bank.v",
    "build/eco1/src/rtl/sram_256x128.v",
    "build/eco1/src/rtl/sram_256x64.v",
    "build/eco1/src/rtl/sram_128x64.v",
    "build/eco1/src/rtl/clock_gate.v"
  ],
  "inc": [
    "build/eco1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/eco1/src/tb/bench_pkg.sv",
      "build/eco1/src/tb/axi_memory.sv",
      "build/eco1/src/tb/box_test_unit.sv",
      "build/eco1/src/tb/dispatcher.sv",
      "build/eco1/src/tb/primitive_unit.sv",
      "build/eco1/src/tb/register_master.sv",
      "build/eco1/src/tb/node_addresser_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/refmodel.py",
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
