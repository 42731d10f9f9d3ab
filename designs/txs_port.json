{
  "top": "txs_port",
  "files": [
    "rtl/clock_gate.v",
    "rtl/heap_key_less.v",
    "rtl/heap_three_way.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x64.v",
    "rtl/sram_32x46.v",
    "rtl/txs_lane.v",
    "rtl/txs_lane_context.v",
    "rtl/txs_lane_heap.v",
    "rtl/txs_lane_output_queue.v",
    "rtl/txs_lane_reinsert_queue.v",
    "rtl/txs_port.v",
    "rtl/txs_port_config.v",
    "rtl/txs_port_merge.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "burnet_txs_tb",
    "files": [
      "rtl/burnet_txs.v",
      "rtl/reset_sync.v",
      "rtl/sync_2ff.v",
      "rtl/txs_ahb_slave.v",
      "rtl/txs_bridge_core.v",
      "rtl/txs_bridge_fabric.v",
      "rtl/txs_launch_queue.v",
      "rtl/txs_output_stage.v",
      "rtl/txs_timebase.v",
      "model/txs_model_pkg.sv",
      "tb/txs_bench_if.sv",
      "tb/txs_bench_pkg.sv",
      "tb/burnet_txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arm",
      "+test=wrap",
      "+test=fastslow",
      "+test=order",
      "+test=config",
      "+test=rearm",
      "+test=resets",
      "+test=sweep_core",
      "+test=sweep_fabric",
      "+test=sweep_both",
      "+test=random +seed=3"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": "model/txs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txs_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mdeps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
