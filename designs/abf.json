{
  "top": "abf",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_wc",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abf_tb",
    "files": [
      "tb/abf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pings",
      "+test=long_ping",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_sweep",
      "+test=reset_random",
      "+test=reset_random +seed=7",
      "+test=bus",
      "+test=reset_edge",
      "+test=framing_norm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/abf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "abf_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/abf/config.mk",
    "sdc": [
      "constraints/abf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
