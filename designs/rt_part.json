{
  "top": "rt_part",
  "files": [
    "rtl/common/rt_clock_gate.v",
    "rtl/common/rt_rf_64x64.v",
    "rtl/common/rt_sram_128x64.v",
    "rtl/common/rt_sram_256x128.v",
    "rtl/common/rt_sram_64x256.v",
    "rtl/part/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rt_tile_tb",
    "files": [
      "rtl/common/rt_reset_sync.v",
      "rtl/common/rt_sync.v",
      "rtl/top/*.v",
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
    "instance": "dut.u_part_0",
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
  "spec": "doc/partition.rst",
  "model": "model/traverse.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/settings.tcl",
    "sdc": [
      "constraints/rt_part/func.sdc"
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