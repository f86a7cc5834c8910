{
  "top": "fecrx",
  "files": [
    "rtl/fecrx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/lane_reset.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_deprecode.sv",
    "rtl/lane_gearbox.sv",
    "rtl/lane_classify.sv",
    "rtl/lane_chase.sv",
    "rtl/fecrx_lane.sv",
    "rtl/sram_64x256.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_link.sv",
    "rtl/tx_pipe.sv",
    "rtl/ring_stage.sv",
    "rtl/fecrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane0_fclk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane1_fclk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane2_fclk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "lane3_fclk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fecrx_tb",
    "files": [
      "tb/lane_source.sv",
      "tb/link_monitor.sv",
      "tb/fecrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=relock",
      "+test=erasure",
      "+test=overflow",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ring",
      "+test=fifo_reset",
      "+test=all_resets +seed=1",
      "+test=all_resets +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fecrx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fecrx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fecrx/config.mk",
    "sdc": [
      "flow/fecrx/func.sdc",
      "flow/fecrx/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
