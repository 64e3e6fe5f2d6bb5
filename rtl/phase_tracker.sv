// ----------------------------------------------------------------------------
// phase_tracker.sv
// Decision-directed carrier phase loop and NCO
// ----------------------------------------------------------------------------
module phase_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               trig_load,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine,
  input  logic               decision_valid,
  input  logic signed [17:0] derotated_i,
  input  logic signed [17:0] derotated_q,
  input  logic signed [15:0] decision_i,
  input  logic signed [15:0] decision_q,
  input  logic               detector_valid,
  input  logic               filter_valid,
  input  logic               track_enable,
  input  logic        [4:0]  kp_shift,
  input  logic        [4:0]  ki_shift,
  output logic        [15:0] phase
);

  logic               trig_clk;
  logic        [1:0]  quadrant;
  logic        [7:0]  index;
  logic        [10:0] direct;
  logic        [10:0] mirror;
  logic signed [11:0] sine_magnitude;
  logic signed [11:0] cosine_magnitude;
  logic signed [11:0] sine_next;
  logic signed [11:0] cosine_next;

  logic               detector_clk;
  logic signed [33:0] cross_qi;
  logic signed [33:0] cross_iq;
  logic signed [34:0] cross_difference;
  logic signed [23:0] detector;

  logic               filter_clk;
  logic signed [24:0] integral_doubled;
  logic signed [24:0] integral_sum;
  logic signed [24:0] proportional_doubled;
  logic signed [23:0] integral_next;
  logic        [15:0] proportional;
  logic signed [23:0] integral;

  // --------------------------------------------------------------------------
  // Sine and cosine (cycle 7)
  // --------------------------------------------------------------------------
  assign quadrant = phase[15:14];
  assign index    = phase[13:6];

  sine_table u_direct_table (
    .index (index),
    .value (direct)
  );

  // T[255 - i]
  sine_table u_mirror_table (
    .index (~index),
    .value (mirror)
  );

  // Quadrant mapping
  assign sine_magnitude   = quadrant[0] ? {1'b0, mirror} : {1'b0, direct};
  assign cosine_magnitude = quadrant[0] ? {1'b0, direct} : {1'b0, mirror};
  assign sine_next        = quadrant[1] ? -sine_magnitude : sine_magnitude;
  assign cosine_next      = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;

  clock_gate u_trig_gate (
    .clk         (clk),
    .enable      (trig_load),
    .scan_enable (scan_en),
    .gated_clk   (trig_clk)
  );

  always_ff @(posedge trig_clk) begin
    sine   <= sine_next;
    cosine <= cosine_next;
  end

  // --------------------------------------------------------------------------
  // Phase detector (cycle 11)
  // --------------------------------------------------------------------------
  assign cross_qi         = derotated_q * decision_i;
  assign cross_iq         = derotated_i * decision_q;
  assign cross_difference = 35'(cross_qi) - 35'(cross_iq);

  clock_gate u_detector_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .scan_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  // The shifted difference stays below 2^18, so 24 bits hold it exactly
  always_ff @(posedge detector_clk) begin
    detector <= 24'(cross_difference >>> 14);
  end

  // --------------------------------------------------------------------------
  // Loop filter (cycle 12)
  // --------------------------------------------------------------------------
  // Both shifts round to nearest, half up. The word is shifted one place
  // short, and its last bit is the half that is added back, so a shift of
  // 0 passes pd unchanged. A floor shift here takes half a step off every
  // update, and the integral then ramps whenever pd averages zero.
  assign integral_doubled = $signed({detector, 1'b0}) >>> ki_shift;
  assign integral_sum     = 25'(integral) + 25'($signed(integral_doubled[24:1])) + 25'(integral_doubled[0]);

  saturate #(
    .INPUT_WIDTH  (25),
    .OUTPUT_WIDTH (24)
  ) u_integral_clamp (
    .value  (integral_sum),
    .result (integral_next)
  );

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (detector_valid),
    .scan_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // Only the low 16 bits reach the phase, which wraps
  assign proportional_doubled = $signed({detector, 1'b0}) >>> kp_shift;

  always_ff @(posedge filter_clk) begin
    proportional <= 16'($signed(proportional_doubled[24:1])) + 16'(proportional_doubled[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integral <= 24'sd0;
    end else if (detector_valid && track_enable) begin
      integral <= integral_next;
    end
  end

  // --------------------------------------------------------------------------
  // NCO (cycle 13)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else if (filter_valid && track_enable) begin
      // integral[7] rounds the frequency word to nearest
      phase <= phase + proportional + integral[23:8] + 16'(integral[7]);
    end
  end

endmodule
