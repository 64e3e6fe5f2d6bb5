// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Top outputs after reset from an unknown start
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int OUTPUTS = 13;

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        sym_h_valid;
  logic [27:0] sym_h_data;
  logic        sym_v_valid;
  logic [27:0] sym_v_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [23:0] scan_out;

  // Idle inputs
  combiner dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .aclk                 (aclk),
    .aresetn              (aresetn),
    .rx_h_main_valid      (1'b0),
    .rx_h_main_data       (24'd0),
    .rx_v_main_valid      (1'b0),
    .rx_v_main_data       (24'd0),
    .rx_h_diversity_valid (1'b0),
    .rx_h_diversity_data  (24'd0),
    .rx_v_diversity_valid (1'b0),
    .rx_v_diversity_data  (24'd0),
    .sym_h_valid          (sym_h_valid),
    .sym_h_data           (sym_h_data),
    .sym_v_valid          (sym_v_valid),
    .sym_v_data           (sym_v_data),
    .s_axi_awvalid        (1'b0),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (12'd0),
    .s_axi_wvalid         (1'b0),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (32'd0),
    .s_axi_wstrb          (4'd0),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (1'b1),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (1'b0),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (12'd0),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (1'b1),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (24'd0),
    .scan_out             (scan_out)
  );

  // Watched outputs
  // The partitions' filtered_valid is read at their instance pins, which a
  // netlist of the top keeps.
  logic [OUTPUTS-1:0][1:0] watched;
  string                   names [OUTPUTS];

  assign watched[0]  = 2'(sym_h_valid);
  assign watched[1]  = 2'(sym_v_valid);
  assign watched[2]  = 2'(s_axi_awready);
  assign watched[3]  = 2'(s_axi_wready);
  assign watched[4]  = 2'(s_axi_bvalid);
  assign watched[5]  = 2'(s_axi_arready);
  assign watched[6]  = 2'(s_axi_rvalid);
  assign watched[7]  = s_axi_bresp;
  assign watched[8]  = s_axi_rresp;
  assign watched[9]  = 2'(dut.u_branch_h_main.filtered_valid);
  assign watched[10] = 2'(dut.u_branch_h_diversity.filtered_valid);
  assign watched[11] = 2'(dut.u_branch_v_main.filtered_valid);
  assign watched[12] = 2'(dut.u_branch_v_diversity.filtered_valid);

  initial begin
    names = '{"sym_h_valid", "sym_v_valid", "s_axi_awready", "s_axi_wready",
              "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "s_axi_bresp",
              "s_axi_rresp", "u_branch_h_main.filtered_valid",
              "u_branch_h_diversity.filtered_valid", "u_branch_v_main.filtered_valid",
              "u_branch_v_diversity.filtered_valid"};
  end

  // Run settings
  // Releases are given as the first clk edge that samples the pin high.
  // aresetn is moved to the next even edge, where aclk rises.
  real period_ns;
  int  core_release;
  int  axi_release;
  int  cycles;

  int  first_known [OUTPUTS];
  int  last_unknown [OUTPUTS];
  int  unknown_count [OUTPUTS];

  initial begin : run
    period_ns = 7.272;
    core_release = 40;
    axi_release = 40;
    cycles = 600;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_release=%d", core_release));
    void'($value$plusargs("axi_release=%d", axi_release));
    void'($value$plusargs("cycles=%d", cycles));
    axi_release = axi_release + axi_release % 2;

    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = -1;
      last_unknown[index] = -1;
      unknown_count[index] = 0;
    end

    // Both resets are low before the first edge
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(period_ns);

    // Cycle t starts at a clk rising edge, and aclk rises with it in even
    // cycles. Pins change a quarter period in and outputs are sampled a
    // quarter period before the next edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      aclk = (cycle % 2 == 0);
      #(period_ns / 4.0);
      if (cycle + 1 == core_release) begin
        rst_n = 1'b1;
      end
      if (cycle + 1 == axi_release) begin
        aresetn = 1'b1;
      end
      #(period_ns / 4.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(watched[index])) begin
          last_unknown[index] = cycle;
          unknown_count[index]++;
        end else if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end
      #(period_ns / 4.0);
    end

    // Cycle numbers of the reset sequence: request is high from cycle 1
    // (k) to the release edge (k + p - 1), and areset falls two aclk
    // cycles after its release edge.
    $display("RESET_X run cycles=%0d core_release=%0d axi_release=%0d k=1 p=%0d areset_fall=%0d",
             cycles, core_release, axi_release, core_release, axi_release + 2);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET_X output %s first_known=%0d last_unknown=%0d unknown_cycles=%0d",
               names[index], first_known[index], last_unknown[index], unknown_count[index]);
    end
    $display("RESET_X done");
    $finish;
  end

endmodule
