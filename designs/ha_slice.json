{
  "top": "ha_slice",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_sync.sv",
    "rtl/ha_config.sv",
    "rtl/ha_fabric.sv",
    "rtl/ha_fill_queue.sv",
    "rtl/ha_first_one.sv",
    "rtl/ha_round_robin.sv",
    "rtl/ha_sf_ram.sv",
    "rtl/ha_filter.sv",
    "rtl/ha_line_ram.sv",
    "rtl/ha_line_buffer.sv",
    "rtl/ha_request_queue.sv",
    "rtl/ha_response.sv",
    "rtl/ha_ring_node.sv",
    "rtl/ha_tracker.sv",
    "rtl/ha_slice.sv"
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "ha_tb",
    "files": [
      "rtl/ha_top_credit_return.sv",
      "rtl/ha_top_fifo.sv",
      "rtl/ha_top_round_robin.sv",
      "rtl/ha_top_ack.sv",
      "rtl/ha_top_fill.sv",
      "rtl/ha_top_ingress.sv",
      "rtl/ha_top_merge_stage.sv",
      "rtl/ha_top_merge.sv",
      "rtl/ha_top_wavefront.sv",
      "rtl/ha_top_recall.sv",
      "rtl/ha_reset_sync.sv",
      "rtl/ha_top_reset.sv",
      "rtl/ha_top_ring.sv",
      "rtl/home_agent.sv",
      "tb/ha_tb_pkg.sv",
      "tb/ha_ref_model.sv",
      "tb/ha_tb_tests.sv",
      "tb/ha_fabric_model.sv",
      "tb/ha_cluster_model.sv",
      "tb/ha_tb.sv"
    ],
    "inc": [],
    "data": null,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=same_line",
      "+test=hot_line",
      "+test=fill_evict",
      "+test=parity",
      "+test=credits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=first_cycle",
      "+test=workload",
      "+test=sustained"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ha_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ha_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
