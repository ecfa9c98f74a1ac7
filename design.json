{
  "top": "westport_clc",
  "files": [
    "rtl/clc_pkg.sv",
    "rtl/clc_accept.sv",
    "rtl/clc_bank.sv",
    "rtl/clc_clock_gate.sv",
    "rtl/clc_collector.sv",
    "rtl/clc_conflict_queue.sv",
    "rtl/clc_dispatch.sv",
    "rtl/clc_mbist.sv",
    "rtl/clc_plane_queue.sv",
    "rtl/clc_plane_select.sv",
    "rtl/clc_regs.sv",
    "rtl/clc_reset_sync.sv",
    "rtl/clc_ring_bridge.sv",
    "rtl/clc_ring_node.sv",
    "rtl/clc_sram_128x64.sv",
    "rtl/clc_sram_64x64.sv",
    "rtl/clc_sram_test.sv",
    "rtl/clc_sync.sv",
    "rtl/clc_tap.sv",
    "rtl/westport_clc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "westport_clc_tb",
    "files": [
      "tb/clc_tb_clock_pkg.sv",
      "tb/clc_tb_pkg.sv",
      "tb/clc_tb_traffic.sv",
      "tb/clc_tb_ring.sv",
      "tb/clc_tb_tap.sv",
      "tb/westport_clc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained +seed=1",
      "+test=latency +seed=2",
      "+test=hotspot +seed=3",
      "+test=ordering +seed=4",
      "+test=planes +seed=5",
      "+test=saturation +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=mbist +seed=10",
      "+test=mbist_fault +seed=11 +sram_fault=bank5,plane2 +fault_bits=420",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/clc_reference_model.svh",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}