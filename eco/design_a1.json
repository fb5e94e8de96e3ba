{
  "top": "rscp",
  "files": [
    "build/a1/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rscp_tb",
    "files": [
      "build/a1/src/tb/rscp_ahb_master.sv",
      "build/a1/src/tb/rscp_sample_source.sv",
      "build/a1/src/tb/rscp_result_sink.sv",
      "build/a1/src/tb/rscp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/a1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spread",
      "+test=worst",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=short_resets",
      "+test=arm_rules",
      "+test=errors",
      "+test=sat",
      "+test=thresh",
      "+test=edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/a1/src/model/rscp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rscp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
