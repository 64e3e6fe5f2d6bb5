// ----------------------------------------------------------------------------
// reset_synchronizer.sv
// Reset synchronizer, asynchronous assertion, test bypass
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

  // The port clears every stage at once and the release follows the clock.
  // The flops behind are still reset through D, so they take the reset at
  // the first edge after the port falls, however short the pulse.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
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
