{
  "top": "combiner",
  "files": [
    "build/meco/source/rtl/coshocton_pkg.sv",
    "build/meco/source/rtl/axi_lite_slave.sv",
    "build/meco/source/rtl/branch.sv",
    "build/meco/source/rtl/branch_config.sv",
    "build/meco/source/rtl/branch_input.sv",
    "build/meco/source/rtl/clock_gate.sv",
    "build/meco/source/rtl/combiner.sv",
    "build/meco/source/rtl/config_bus_stage.sv",
    "build/meco/source/rtl/delay_buffer.sv",
    "build/meco/source/rtl/lms_update.sv",
    "build/meco/source/rtl/mse_estimator.sv",
    "build/meco/source/rtl/phase_tracker.sv",
    "build/meco/source/rtl/polarization_path.sv",
    "build/meco/source/rtl/register_file.sv",
    "build/meco/source/rtl/reset_sequencer.sv",
    "build/meco/source/rtl/reset_synchronizer.sv",
    "build/meco/source/rtl/saturate.sv",
    "build/meco/source/rtl/sine_table.sv",
    "build/meco/source/rtl/slicer.sv",
    "build/meco/source/rtl/sram_2p_256x16.sv",
    "build/meco/source/rtl/stream_input.sv",
    "build/meco/source/rtl/symbol_output.sv",
    "build/meco/source/rtl/widely_linear_fir.sv"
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
      "build/meco/source/tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/meco/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +cases=build/meco/source/tests/cases",
      "+test=adapt +cases=build/meco/source/tests/cases",
      "+test=delay +cases=build/meco/source/tests/cases",
      "+test=tapwrite +cases=build/meco/source/tests/cases",
      "+test=core_reset +cases=build/meco/source/tests/cases",
      "+test=axi_reset +cases=build/meco/source/tests/cases",
      "+test=lone +cases=build/meco/source/tests/cases",
      "+test=registers +cases=build/meco/source/tests/cases",
      "+test=orders +cases=build/meco/source/tests/cases",
      "+test=gaps +cases=build/meco/source/tests/cases",
      "+test=overload +cases=build/meco/source/tests/cases",
      "+test=leakage +cases=build/meco/source/tests/cases"
    ]
  },
  "spec": "build/meco/source/doc/plan.rst",
  "model": "build/meco/source/model/gen_cases.py",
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
