{
  "top": "cbd_top",
  "files": [
    "rtl/cbd_top.v",
    "rtl/cbd_top_reset.v",
    "rtl/cbd_top_through.v",
    "rtl/cbd_top_match.v",
    "rtl/cbd_top_select.v",
    "rtl/cbd_top_select_node.v",
    "rtl/cbd_top_select_order.v",
    "rtl/cbd_top_command.v",
    "rtl/cbd_top_timer.v",
    "rtl/cbd_top_config.v",
    "rtl/cbd_ring_reset.v",
    "rtl/cbd_ring_node.v",
    "rtl/cbd_ring_config.v",
    "rtl/cbd_ring_status.v",
    "rtl/cbd_sync.v",
    "rtl/cbd_counter.v",
    "rtl/cbd_counter_front.v",
    "rtl/cbd_counter_bank.v",
    "rtl/cbd_counter_byte_loop.v",
    "rtl/cbd_counter_host_loop.v",
    "rtl/cbd_counter_sweep.v",
    "rtl/cbd_regfile_128x64.v",
    "rtl/cbd_rank.v",
    "rtl/cbd_rank_arbiter.v",
    "rtl/cbd_rank_lane.v",
    "rtl/cbd_rank_host.v",
    "rtl/cbd_rank_list.v",
    "rtl/cbd_sram_256x32.v",
    "rtl/cbd_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    }
  ],
  "bench": {
    "top": "cbd_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram7_256x32.v",
      "model/cbd_model_pkg.sv",
      "tb/cbd_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=worst_case",
      "+test=attack",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=config",
      "+test=stall",
      "+test=compare",
      "+test=handshake",
      "+test=lasting",
      "+test=boundary",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "cbd_counter",
    "cbd_rank",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cbd_top/config.mk",
    "sdc": [
      "constraints/cbd_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
