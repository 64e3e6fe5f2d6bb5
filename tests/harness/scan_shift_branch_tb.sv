// ----------------------------------------------------------------------------
// scan_shift_branch_tb.sv
// Scan shift through the branch partition
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_branch_tb;

  logic       clk;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(.CHAINS(4)) shift (
    .clk       (clk),
    .aclk      (),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs idle, reset released
  branch dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample_valid   (1'b0),
    .sample_data    (24'd0),
    .filtered_valid (),
    .filtered_data  (),
    .error_valid    (1'b0),
    .error_data     (24'd0),
    .cfg_write      (1'b0),
    .cfg_read       (1'b0),
    .cfg_address    (6'd0),
    .cfg_write_data (32'd0),
    .cfg_read_valid (),
    .cfg_read_data  ()
  );

endmodule
