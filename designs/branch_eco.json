{
  "top": "branch",
  "files": [
    "build/eco/source/rtl/coshocton_pkg.sv",
    "build/eco/source/rtl/branch.sv",
    "build/eco/source/rtl/branch_config.sv",
    "build/eco/source/rtl/branch_input.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/delay_buffer.sv",
    "build/eco/source/rtl/lms_update.sv",
    "build/eco/source/rtl/sram_2p_256x16.sv",
    "build/eco/source/rtl/widely_linear_fir.sv"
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
      "build/eco/source/tb/branch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases/branch",
      "+test=adapt +cases=build/eco/source/tests/cases/branch",
      "+test=delay +cases=build/eco/source/tests/cases/branch",
      "+test=tapwrite +cases=build/eco/source/tests/cases/branch",
      "+test=core_reset +cases=build/eco/source/tests/cases/branch",
      "+test=axi_reset +cases=build/eco/source/tests/cases/branch",
      "+test=lone +cases=build/eco/source/tests/cases/branch",
      "+test=registers +cases=build/eco/source/tests/cases/branch",
      "+test=orders +cases=build/eco/source/tests/cases/branch",
      "+test=gaps +cases=build/eco/source/tests/cases/branch",
      "+test=overload +cases=build/eco/source/tests/cases/branch",
      "+test=leakage +cases=build/eco/source/tests/cases/branch"
    ]
  },
  "spec": "build/eco/source/doc/plan.rst",
  "model": "build/eco/source/model/gen_cases.py",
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
