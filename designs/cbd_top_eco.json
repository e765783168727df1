{
  "top": "cbd_top",
  "files": [
    "build/eco/rtl/cbd_top.v",
    "build/eco/rtl/cbd_top_reset.v",
    "build/eco/rtl/cbd_top_through.v",
    "build/eco/rtl/cbd_top_match.v",
    "build/eco/rtl/cbd_top_select.v",
    "build/eco/rtl/cbd_top_select_node.v",
    "build/eco/rtl/cbd_top_select_order.v",
    "build/eco/rtl/cbd_top_command.v",
    "build/eco/rtl/cbd_top_timer.v",
    "build/eco/rtl/cbd_top_config.v",
    "build/eco/rtl/cbd_ring_reset.v",
    "build/eco/rtl/cbd_ring_node.v",
    "build/eco/rtl/cbd_ring_config.v",
    "build/eco/rtl/cbd_ring_status.v",
    "build/eco/rtl/cbd_sync.v",
    "build/eco/rtl/cbd_counter.v",
    "build/eco/rtl/cbd_counter_front.v",
    "build/eco/rtl/cbd_counter_bank.v",
    "build/eco/rtl/cbd_counter_byte_loop.v",
    "build/eco/rtl/cbd_counter_host_loop.v",
    "build/eco/rtl/cbd_counter_sweep.v",
    "build/eco/rtl/cbd_regfile_128x64.v",
    "build/eco/rtl/cbd_rank.v",
    "build/eco/rtl/cbd_rank_arbiter.v",
    "build/eco/rtl/cbd_rank_lane.v",
    "build/eco/rtl/cbd_rank_host.v",
    "build/eco/rtl/cbd_rank_list.v",
    "build/eco/rtl/cbd_sram_256x32.v",
    "build/eco/rtl/cbd_clock_gate.v"
  ],
  "inc": [
    "build/eco/rtl"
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
      "build/eco/rtl",
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload +acl_drop",
      "+test=worst_case +acl_drop",
      "+test=attack +acl_drop",
      "+test=reset_core +acl_drop",
      "+test=reset_ring +acl_drop",
      "+test=config +acl_drop",
      "+test=stall +acl_drop",
      "+test=compare +acl_drop",
      "+test=handshake +acl_drop",
      "+test=lasting +acl_drop",
      "+test=boundary +acl_drop",
      "+test=ring +acl_drop"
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
