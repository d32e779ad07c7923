{
  "top": "rt_tile",
  "files": [
    "rtl/common/*.v",
    "rtl/part/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rt_tile_tb",
    "files": [
      "tb/rt_tb_pkg.sv",
      "tb/rt_tb_dispatcher.sv",
      "tb/rt_tb_prim_unit.sv",
      "tb/rt_tb_l1.sv",
      "tb/rt_tb_regulator.sv",
      "tb/rt_tb_ahb_master.sv",
      "tb/rt_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offon",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=misses",
      "+test=updates",
      "+test=deep",
      "+test=power",
      "+test=power_faults",
      "+test=refit",
      "+test=special_inputs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/traverse.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "rt_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rt_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Bandwidth-Efficient BVH Layout for Incremental Hardware Traversal"
    ]
  }
}