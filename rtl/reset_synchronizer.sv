// ----------------------------------------------------------------------------
// reset_synchronizer.sv
// Active-low reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [STAGES-1:0] stage;

  // Assertion and release both follow a clock edge, so no flop behind the
  // synchronizer is cleared asynchronously in functional mode.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_n_in};
  end

  // The bypass is a kit mux cell, because synthesis otherwise adds a
  // consensus term that lets the raw reset port reach the output in
  // functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[STAGES-1]),
    .A1 (reset_n_in),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule
