{
  "top": "branch",
  "files": [
    "rtl/coshocton_pkg.sv",
    "rtl/branch.sv",
    "rtl/branch_config.sv",
    "rtl/branch_input.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_buffer.sv",
    "rtl/lms_update.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/widely_linear_fir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "branch_tb",
    "files": [
      "tb/branch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=delay",
      "+test=regimes",
      "+test=tapwrite",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=lone",
      "+test=registers",
      "+test=orders",
      "+test=gaps",
      "+test=overload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
