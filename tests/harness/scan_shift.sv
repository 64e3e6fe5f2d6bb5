// ----------------------------------------------------------------------------
// scan_shift.sv
// Scan shift stimulus from a vector file
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              aclk,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int DEPTH = 16384;

  logic [CHAINS-1:0] vectors [DEPTH];
  string             path;
  int                cycles;
  real               period_ns;

  initial begin : run
    period_ns = 40.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN needs +vectors=FILE and +cycles=N");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "SCAN cycles %0d beyond %0d", cycles, DEPTH);
    end
    $readmemb(path, vectors, 0, cycles - 1);

    // Shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk = 1'b0;
    aclk = 1'b0;

    // Both clocks rise together. The input changes while they are low, and
    // the output is read just before the edge, so a chain of n flops shows
    // an input bit n cycles later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = vectors[cycle];
      #(period_ns / 2.0);
      $display("SCAN %0d %b", cycle, scan_out);
      clk = 1'b1;
      aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      aclk = 1'b0;
    end
    $display("SCAN done");
    $finish;
  end

endmodule
