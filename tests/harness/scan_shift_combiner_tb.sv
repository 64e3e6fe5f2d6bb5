// ----------------------------------------------------------------------------
// scan_shift_combiner_tb.sv
// Scan shift through the top and its partitions
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_combiner_tb;

  logic        clk;
  logic        aclk;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  scan_shift #(.CHAINS(24)) shift (
    .clk       (clk),
    .aclk      (aclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs idle, resets released
  combiner dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .aclk                 (aclk),
    .aresetn              (1'b1),
    .rx_h_main_valid      (1'b0),
    .rx_h_main_data       (24'd0),
    .rx_v_main_valid      (1'b0),
    .rx_v_main_data       (24'd0),
    .rx_h_diversity_valid (1'b0),
    .rx_h_diversity_data  (24'd0),
    .rx_v_diversity_valid (1'b0),
    .rx_v_diversity_data  (24'd0),
    .sym_h_valid          (),
    .sym_h_data           (),
    .sym_v_valid          (),
    .sym_v_data           (),
    .s_axi_awvalid        (1'b0),
    .s_axi_awready        (),
    .s_axi_awaddr         (12'd0),
    .s_axi_wvalid         (1'b0),
    .s_axi_wready         (),
    .s_axi_wdata          (32'd0),
    .s_axi_wstrb          (4'd0),
    .s_axi_bvalid         (),
    .s_axi_bready         (1'b1),
    .s_axi_bresp          (),
    .s_axi_arvalid        (1'b0),
    .s_axi_arready        (),
    .s_axi_araddr         (12'd0),
    .s_axi_rvalid         (),
    .s_axi_rready         (1'b1),
    .s_axi_rdata          (),
    .s_axi_rresp          (),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

endmodule
