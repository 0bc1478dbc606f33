{
  "top": "wme",
  "files": [
    "rtl/wme_pkg.sv",
    "rtl/wme_sync.sv",
    "rtl/wme_reset_sync.sv",
    "rtl/wme_clock_gate.sv",
    "rtl/wme_coef_ram.sv",
    "rtl/wme_delay_ram.sv",
    "rtl/wme_handshake_core.sv",
    "rtl/wme_apb.sv",
    "rtl/wme_core_ctrl.sv",
    "rtl/wme_slot_ctrl.sv",
    "rtl/wme_interp.sv",
    "rtl/wme_source.sv",
    "rtl/wme_arith.sv",
    "rtl/wme_biquad_csa.sv",
    "rtl/wme_biquad.sv",
    "rtl/wme_output.sv",
    "rtl/wme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "wme_tb",
    "files": [
      "tb/wme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rates",
      "+test=order",
      "+test=apply",
      "+test=saturation",
      "+test=apb",
      "+test=core_reset",
      "+test=preset",
      "+test=reset_rules",
      "+test=alone",
      "+test=switch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wme_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/wme.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
