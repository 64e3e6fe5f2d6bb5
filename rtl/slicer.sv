// ----------------------------------------------------------------------------
// slicer.sv
// Decision and derotated error of one axis
// ----------------------------------------------------------------------------
module slicer (
  input  logic        [2:0]  order,
  input  logic signed [17:0] derotated,
  output logic        [15:8] decision,
  output logic signed [15:0] error
);

  logic signed [14:0] clamped;
  logic signed [15:0] point;
  logic        [13:0] keep_mask;
  logic        [13:0] point_bit;
  logic signed [18:0] difference;

  // The level clamp of every order is the same bound of +-1.0, because b plus
  // log2 L is always 15. The symbol is therefore clamped once, and the bits
  // below b are replaced by the half-step offset of the decision point.
  saturate #(
    .INPUT_WIDTH  (18),
    .OUTPUT_WIDTH (15)
  ) u_clamp (
    .value  (derotated),
    .result (clamped)
  );

  // Bits kept at or above b, point offset at b - 1
  always_comb begin
    case (order)
      3'd0: begin
        keep_mask = 14'b00_0000_0000_0000;
        point_bit = 14'b10_0000_0000_0000;
      end
      3'd1: begin
        keep_mask = 14'b10_0000_0000_0000;
        point_bit = 14'b01_0000_0000_0000;
      end
      3'd2: begin
        keep_mask = 14'b11_0000_0000_0000;
        point_bit = 14'b00_1000_0000_0000;
      end
      3'd3: begin
        keep_mask = 14'b11_1000_0000_0000;
        point_bit = 14'b00_0100_0000_0000;
      end
      3'd4: begin
        keep_mask = 14'b11_1100_0000_0000;
        point_bit = 14'b00_0010_0000_0000;
      end
      // 4096-QAM, also taken by orders 6 and 7
      default: begin
        keep_mask = 14'b11_1110_0000_0000;
        point_bit = 14'b00_0001_0000_0000;
      end
    endcase
  end

  // Decision point, whose bits below 8 are always zero
  assign point    = {clamped[14], clamped[14], (clamped[13:0] & keep_mask) | point_bit};
  assign decision = point[15:8];

  // Derotated error
  assign difference = 19'(point) - 19'(derotated);

  saturate #(
    .INPUT_WIDTH  (19),
    .OUTPUT_WIDTH (16)
  ) u_error_clamp (
    .value  (difference),
    .result (error)
  );

endmodule
