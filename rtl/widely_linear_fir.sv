// ----------------------------------------------------------------------------
// widely_linear_fir.sv
// Regressor line and shared widely linear tap tree
// ----------------------------------------------------------------------------
module widely_linear_fir
  import coshocton_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                read_valid,
  input  logic                                read_even,
  input  logic [2*SAMPLE_WIDTH-1:0]           read_sample,
  input  logic [TAPS-1:0][2*COEFF_WIDTH-1:0]  direct_coefficient,
  input  logic [TAPS-1:0][2*COEFF_WIDTH-1:0]  conjugate_coefficient,
  output logic [1:0][2*SAMPLE_WIDTH-1:0]      regressor_pair,
  output logic                                regressor_valid,
  output logic                                filtered_valid,
  output logic [2*FILTER_WIDTH-1:0]           filtered_data
);

  // Sum growth covers both sets of up to four taps
  localparam int PRODUCT_WIDTH = COEFF_WIDTH + SAMPLE_WIDTH;
  localparam int TAP_WIDTH     = PRODUCT_WIDTH + 1;
  localparam int SUM_WIDTH     = TAP_WIDTH + 3;
  localparam int ROUND_SHIFT   = 11;
  localparam int ROUNDED_WIDTH = SUM_WIDTH + 1 - ROUND_SHIFT;

  localparam logic signed [SUM_WIDTH:0] ROUND_HALF = (SUM_WIDTH + 1)'(1 << (ROUND_SHIFT - 1));

  function automatic logic [FILTER_WIDTH-1:0] saturate_filter(
    input logic [ROUNDED_WIDTH-1:0] value
  );
    logic [ROUNDED_WIDTH-FILTER_WIDTH:0] upper;
    upper = value[ROUNDED_WIDTH-1:FILTER_WIDTH-1];
    if (upper == '0 || upper == '1) begin
      return value[FILTER_WIDTH-1:0];
    end
    return {value[ROUNDED_WIDTH-1], {(FILTER_WIDTH - 1){~value[ROUNDED_WIDTH-1]}}};
  endfunction

  logic [TAPS-1:0][2*SAMPLE_WIDTH-1:0] regressor_line;

  logic       symbol;
  logic [5:1] symbol_stage;
  logic       conjugate_phase;

  logic line_clk;
  logic product_clk;
  logic sum_clk;
  logic round_clk;
  logic output_clk;

  logic signed [TAP_WIDTH-1:0] tap_i [TAPS];
  logic signed [TAP_WIDTH-1:0] tap_q [TAPS];
  logic signed [SUM_WIDTH-1:0] set_i;
  logic signed [SUM_WIDTH-1:0] set_q;
  logic signed [SUM_WIDTH-1:0] carried_i;
  logic signed [SUM_WIDTH-1:0] carried_q;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH:0]   rounding_i;
  logic signed [SUM_WIDTH:0]   rounding_q;
  logic [2*FILTER_WIDTH-1:0]   rounded;

  // Symbol flags, one for each cycle after the read register
  assign symbol = read_valid && read_even;
  assign conjugate_phase = symbol_stage[1];
  assign regressor_valid = symbol_stage[1];
  assign filtered_valid = symbol_stage[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_stage <= '0;
    end else begin
      symbol_stage <= {symbol_stage[4:1], symbol};
    end
  end

  // Regressor line
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      regressor_line <= '0;
    end else begin
      regressor_line <= {regressor_line[TAPS-2:0], read_sample};
    end
  end

  assign regressor_pair = regressor_line[1:0];

  // Tap products
  // The direct set takes the read register and the line in the symbol's
  // first cycle, the conjugate set takes the shifted line in the next one.
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (symbol || conjugate_phase),
    .scan_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [2*SAMPLE_WIDTH-1:0]        sample;
    logic [2*COEFF_WIDTH-1:0]         coefficient;
    logic signed [SAMPLE_WIDTH-1:0]   sample_i;
    logic signed [SAMPLE_WIDTH-1:0]   sample_q;
    logic signed [COEFF_WIDTH-1:0]    coefficient_i;
    logic signed [COEFF_WIDTH-1:0]    coefficient_q;
    logic signed [PRODUCT_WIDTH-1:0]  product_ii;
    logic signed [PRODUCT_WIDTH-1:0]  product_qq;
    logic signed [PRODUCT_WIDTH-1:0]  product_iq;
    logic signed [PRODUCT_WIDTH-1:0]  product_qi;

    if (tap == 0) begin : g_first
      assign sample = conjugate_phase ? regressor_line[0] : read_sample;
    end else begin : g_later
      assign sample = conjugate_phase ? regressor_line[tap] : regressor_line[tap-1];
    end

    assign coefficient = conjugate_phase ? conjugate_coefficient[tap] : direct_coefficient[tap];

    assign sample_i = sample[SAMPLE_WIDTH-1:0];
    assign sample_q = sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    assign coefficient_i = coefficient[COEFF_WIDTH-1:0];
    assign coefficient_q = coefficient[2*COEFF_WIDTH-1:COEFF_WIDTH];

    assign product_ii = coefficient_i * sample_i;
    assign product_qq = coefficient_q * sample_q;
    assign product_iq = coefficient_i * sample_q;
    assign product_qi = coefficient_q * sample_i;

    always_ff @(posedge product_clk) begin
      if (conjugate_phase) begin
        tap_i[tap] <= product_ii + product_qq;
        tap_q[tap] <= product_qi - product_iq;
      end else begin
        tap_i[tap] <= product_ii - product_qq;
        tap_q[tap] <= product_qi + product_iq;
      end
    end
  end

  // Set sum
  // The conjugate set is added to the direct sum that the register still
  // holds, so the sum register carries the whole filter output one cycle on.
  always_comb begin
    set_i = '0;
    set_q = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      set_i = set_i + SUM_WIDTH'(tap_i[tap]);
      set_q = set_q + SUM_WIDTH'(tap_q[tap]);
    end
  end

  assign carried_i = symbol_stage[2] ? sum_i : '0;
  assign carried_q = symbol_stage[2] ? sum_q : '0;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (symbol_stage[1] || symbol_stage[2]),
    .scan_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= set_i + carried_i;
    sum_q <= set_q + carried_q;
  end

  // Rounding and saturation
  assign rounding_i = (SUM_WIDTH + 1)'(sum_i) + ROUND_HALF;
  assign rounding_q = (SUM_WIDTH + 1)'(sum_q) + ROUND_HALF;

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (symbol_stage[3]),
    .scan_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded[FILTER_WIDTH-1:0] <= saturate_filter(rounding_i[SUM_WIDTH:ROUND_SHIFT]);
    rounded[2*FILTER_WIDTH-1:FILTER_WIDTH] <= saturate_filter(rounding_q[SUM_WIDTH:ROUND_SHIFT]);
  end

  // Output port register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (symbol_stage[4]),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    filtered_data <= rounded;
  end

endmodule
