{
  "top": "combiner",
  "files": [
    "rtl/coshocton_pkg.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/branch.sv",
    "rtl/branch_config.sv",
    "rtl/branch_input.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/config_bus_stage.sv",
    "rtl/delay_buffer.sv",
    "rtl/lms_update.sv",
    "rtl/mse_estimator.sv",
    "rtl/phase_tracker.sv",
    "rtl/polarization_path.sv",
    "rtl/register_file.sv",
    "rtl/reset_sequencer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/saturate.sv",
    "rtl/sine_table.sv",
    "rtl/slicer.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/stream_input.sv",
    "rtl/symbol_output.sv",
    "rtl/widely_linear_fir.sv"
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
      "tb/combiner_tb.sv"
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
