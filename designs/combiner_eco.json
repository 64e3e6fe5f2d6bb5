{
  "top": "combiner",
  "files": [
    "build/eco/source/rtl/coshocton_pkg.sv",
    "build/eco/source/rtl/axi_lite_slave.sv",
    "build/eco/source/rtl/branch.sv",
    "build/eco/source/rtl/branch_config.sv",
    "build/eco/source/rtl/branch_input.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/combiner.sv",
    "build/eco/source/rtl/config_bus_stage.sv",
    "build/eco/source/rtl/delay_buffer.sv",
    "build/eco/source/rtl/lms_update.sv",
    "build/eco/source/rtl/mse_estimator.sv",
    "build/eco/source/rtl/phase_tracker.sv",
    "build/eco/source/rtl/polarization_path.sv",
    "build/eco/source/rtl/register_file.sv",
    "build/eco/source/rtl/reset_sequencer.sv",
    "build/eco/source/rtl/reset_synchronizer.sv",
    "build/eco/source/rtl/saturate.sv",
    "build/eco/source/rtl/sine_table.sv",
    "build/eco/source/rtl/slicer.sv",
    "build/eco/source/rtl/sram_2p_256x16.sv",
    "build/eco/source/rtl/stream_input.sv",
    "build/eco/source/rtl/symbol_output.sv",
    "build/eco/source/rtl/widely_linear_fir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "aclk",
      "period_ns": 14.544,
      "target_ns": 14.544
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
      "build/eco/source/tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases",
      "+test=adapt +cases=build/eco/source/tests/cases",
      "+test=delay +cases=build/eco/source/tests/cases",
      "+test=tapwrite +cases=build/eco/source/tests/cases",
      "+test=core_reset +cases=build/eco/source/tests/cases",
      "+test=axi_reset +cases=build/eco/source/tests/cases",
      "+test=lone +cases=build/eco/source/tests/cases",
      "+test=registers +cases=build/eco/source/tests/cases",
      "+test=orders +cases=build/eco/source/tests/cases",
      "+test=gaps +cases=build/eco/source/tests/cases",
      "+test=overload +cases=build/eco/source/tests/cases",
      "+test=leakage +cases=build/eco/source/tests/cases"
    ]
  },
  "spec": "build/eco/source/doc/plan.rst",
  "model": "build/eco/source/model/gen_cases.py",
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
