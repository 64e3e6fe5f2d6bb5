// ----------------------------------------------------------------------------
// mse_estimator.sv
// Leaky average of the squared decision error
// ----------------------------------------------------------------------------
module mse_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               error_valid,
  input  logic signed [15:0] error_i,
  input  logic signed [15:0] error_q,
  input  logic               square_valid,
  input  logic        [3:0]  mse_shift,
  output logic        [31:0] mse
);

  logic              square_clk;
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic        [31:0] square;
  logic signed [32:0] difference;
  logic        [31:0] step;

  // --------------------------------------------------------------------------
  // Squared error (cycle 11)
  // --------------------------------------------------------------------------
  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (error_valid),
    .scan_enable (scan_en),
    .gated_clk   (square_clk)
  );

  assign square_i = error_i * error_i;
  assign square_q = error_q * error_q;

  // Each square is at most 2^30, so the unsigned sum fits 32 bits
  always_ff @(posedge square_clk) begin
    square <= unsigned'(square_i) + unsigned'(square_q);
  end

  // --------------------------------------------------------------------------
  // Leaky average (cycle 12)
  // --------------------------------------------------------------------------
  assign difference = signed'({1'b0, square}) - signed'({1'b0, mse});
  assign step       = 32'(difference >>> mse_shift);

  // The new value lies between the old one and the square, so it never wraps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mse <= 32'd0;
    end else if (square_valid) begin
      mse <= mse + step;
    end
  end

endmodule
