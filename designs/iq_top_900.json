{
  "top": "iq_top",
  "files": [
    "rtl/iq_source_update.v",
    "rtl/iq_clock_gate.v",
    "rtl/iq_age_matrix.v",
    "rtl/iq_slice_entry.v",
    "rtl/iq_slice.v",
    "rtl/iq_ahb_slave.v",
    "rtl/iq_column_alloc.v",
    "rtl/iq_counter_bridge.v",
    "rtl/iq_counters.v",
    "rtl/iq_dispatch.v",
    "rtl/iq_lane_fifo.v",
    "rtl/iq_report_filter.v",
    "rtl/iq_reset_sync.v",
    "rtl/iq_sync.v",
    "rtl/iq_top_word_update.v",
    "rtl/iq_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "iq_tb",
    "files": [
      "model/iq_model.sv",
      "tb/iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=kill",
      "+test=columns",
      "+test=transit",
      "+test=credit",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=bus",
      "+test=reset_write",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iq_model.sv",
  "macros": [
    "iq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iq_top/config_900.mk",
    "sdc": [
      "constraints/iq_top_900_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kim and Lipasti, Understanding Scheduling Replay Schemes, HPCA 2004",
      "Morancho, Llaberia and Olive, Recovery Mechanism for Latency Misprediction"
    ]
  }
}
