{
  "top": "abf_engine",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "abf_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/abf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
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
      "+test=norm_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/abf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/abf_engine/config.mk",
    "sdc": [
      "constraints/abf_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
