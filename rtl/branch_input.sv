// ----------------------------------------------------------------------------
// branch_input.sv
// Sample port register and parity counter
// ----------------------------------------------------------------------------
module branch_input
  import coshocton_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sample_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] sample_data,
  output logic                      port_valid,
  output logic                      port_even,
  output logic [2*SAMPLE_WIDTH-1:0] port_data
);

  logic data_clk;
  logic parity;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sample_valid;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .scan_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= sample_data;
  end

  // Sample parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (port_valid) begin
      parity <= ~parity;
    end
  end

  assign port_even = ~parity;

endmodule
