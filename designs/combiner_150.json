{
  "top": "combiner",
  "files": [
    "build/grade_150/source/rtl/coshocton_pkg.sv",
    "build/grade_150/source/rtl/axi_lite_slave.sv",
    "build/grade_150/source/rtl/branch.sv",
    "build/grade_150/source/rtl/branch_config.sv",
    "build/grade_150/source/rtl/branch_input.sv",
    "build/grade_150/source/rtl/clock_gate.sv",
    "build/grade_150/source/rtl/combiner.sv",
    "build/grade_150/source/rtl/config_bus_stage.sv",
    "build/grade_150/source/rtl/delay_buffer.sv",
    "build/grade_150/source/rtl/lms_update.sv",
    "build/grade_150/source/rtl/mse_estimator.sv",
    "build/grade_150/source/rtl/phase_tracker.sv",
    "build/grade_150/source/rtl/polarization_path.sv",
    "build/grade_150/source/rtl/register_file.sv",
    "build/grade_150/source/rtl/reset_sequencer.sv",
    "build/grade_150/source/rtl/reset_synchronizer.sv",
    "build/grade_150/source/rtl/saturate.sv",
    "build/grade_150/source/rtl/sine_table.sv",
    "build/grade_150/source/rtl/slicer.sv",
    "build/grade_150/source/rtl/sram_2p_256x16.sv",
    "build/grade_150/source/rtl/stream_input.sv",
    "build/grade_150/source/rtl/symbol_output.sv",
    "build/grade_150/source/rtl/widely_linear_fir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "combiner_tb",
    "files": [
      "build/grade_150/source/tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade_150/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=adapt +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=delay +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=tapwrite +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=core_reset +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=axi_reset +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=lone +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=registers +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=orders +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=gaps +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=overload +cases=build/grade_150/source/tests/cases +period_ns=6.666",
      "+test=leakage +cases=build/grade_150/source/tests/cases +period_ns=6.666"
    ]
  },
  "spec": "build/grade_150/source/doc/plan.rst",
  "model": "build/grade_150/source/model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
