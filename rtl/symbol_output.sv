// ----------------------------------------------------------------------------
// symbol_output.sv
// Soft-symbol transport and port registers
// ----------------------------------------------------------------------------
module symbol_output
  import coshocton_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      soft_valid,
  input  logic [2*SYMBOL_WIDTH-1:0] soft_data,
  output logic                      symbol_valid,
  output logic [2*SYMBOL_WIDTH-1:0] symbol_data
);

  logic                      transport_valid;
  logic [2*SYMBOL_WIDTH-1:0] transport_data;
  logic                      transport_clk;
  logic                      port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      symbol_valid    <= 1'b0;
    end else begin
      transport_valid <= soft_valid;
      symbol_valid    <= transport_valid;
    end
  end

  // Data registers hold between symbols and through a reset
  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (soft_valid && rst_n),
    .scan_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_data <= soft_data;
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transport_valid && rst_n),
    .scan_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    symbol_data <= transport_data;
  end

endmodule
