{
  "top": "branch",
  "files": [
    "build/meco/source/rtl/coshocton_pkg.sv",
    "build/meco/source/rtl/branch.sv",
    "build/meco/source/rtl/branch_config.sv",
    "build/meco/source/rtl/branch_input.sv",
    "build/meco/source/rtl/clock_gate.sv",
    "build/meco/source/rtl/delay_buffer.sv",
    "build/meco/source/rtl/lms_update.sv",
    "build/meco/source/rtl/sram_2p_256x16.sv",
    "build/meco/source/rtl/widely_linear_fir.sv"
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
      "build/meco/source/tb/branch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/meco/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +cases=build/meco/source/tests/cases/branch",
      "+test=adapt +cases=build/meco/source/tests/cases/branch",
      "+test=delay +cases=build/meco/source/tests/cases/branch",
      "+test=tapwrite +cases=build/meco/source/tests/cases/branch",
      "+test=core_reset +cases=build/meco/source/tests/cases/branch",
      "+test=axi_reset +cases=build/meco/source/tests/cases/branch",
      "+test=lone +cases=build/meco/source/tests/cases/branch",
      "+test=registers +cases=build/meco/source/tests/cases/branch",
      "+test=orders +cases=build/meco/source/tests/cases/branch",
      "+test=gaps +cases=build/meco/source/tests/cases/branch",
      "+test=overload +cases=build/meco/source/tests/cases/branch",
      "+test=leakage +cases=build/meco/source/tests/cases/branch"
    ]
  },
  "spec": "build/meco/source/doc/plan.rst",
  "model": "build/meco/source/model/gen_cases.py",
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
