// ----------------------------------------------------------------------------
// lms_update.sv
// Error pairing, update products and tap accumulators
// ----------------------------------------------------------------------------
module lms_update
  import coshocton_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                error_valid,
  input  logic [2*ERROR_WIDTH-1:0]            error_data,
  input  logic                                regressor_valid,
  input  logic [1:0][2*SAMPLE_WIDTH-1:0]      regressor_pair,
  input  logic                                symbol_valid,
  input  logic                                adapt_direct,
  input  logic                                adapt_conjugate,
  input  logic [3:0]                          step_direct,
  input  logic [3:0]                          step_conjugate,
  input  logic [TAPS-1:0]                     direct_write,
  input  logic [TAPS-1:0]                     conjugate_write,
  input  logic [2*COEFF_WIDTH-1:0]            tap_write_data,
  output logic [TAPS-1:0][2*COEFF_WIDTH-1:0]  direct_coefficient,
  output logic [TAPS-1:0][2*COEFF_WIDTH-1:0]  conjugate_coefficient
);

  localparam int INDEX_WIDTH   = 3;
  localparam int STORE_DEPTH   = 1 << INDEX_WIDTH;
  localparam int PRODUCTS      = 4 * TAPS;
  localparam int MULTIPLIERS   = 2 * TAPS;
  localparam int PRODUCT_WIDTH = ERROR_WIDTH + SAMPLE_WIDTH;
  localparam int UPDATE_WIDTH  = PRODUCT_WIDTH + 1;
  localparam int TOTAL_WIDTH   = ACC_WIDTH + 2;
  localparam int FRACTION      = ACC_WIDTH - COEFF_WIDTH;

  localparam logic [COEFF_WIDTH-1:0] UNITY_HALF = COEFF_WIDTH'(16'h2000);

  function automatic logic [ACC_WIDTH-1:0] saturate_accumulator(
    input logic [TOTAL_WIDTH-1:0] value
  );
    logic [TOTAL_WIDTH-ACC_WIDTH:0] upper;
    upper = value[TOTAL_WIDTH-1:ACC_WIDTH-1];
    if (upper == '0 || upper == '1) begin
      return value[ACC_WIDTH-1:0];
    end
    return {value[TOTAL_WIDTH-1], {(ACC_WIDTH - 1){~value[TOTAL_WIDTH-1]}}};
  endfunction

  logic [15:6] symbol_stage;

  logic                           error_clk;
  logic                           error_port_valid;
  logic [2*ERROR_WIDTH-1:0]       error_port_data;
  logic                           pair;
  logic                           update_stage_15;
  logic                           update_stage_16;

  logic [INDEX_WIDTH-1:0]         write_index;
  logic [INDEX_WIDTH-1:0]         read_index;
  logic [INDEX_WIDTH-1:0]         previous_index;
  logic                           history;
  logic [2*SAMPLE_WIDTH-1:0]      store_even [STORE_DEPTH];
  logic [2*SAMPLE_WIDTH-1:0]      store_odd [STORE_DEPTH];
  logic [2*SAMPLE_WIDTH-1:0]      regressor [TAPS];

  logic signed [ERROR_WIDTH-1:0]              error_i;
  logic signed [ERROR_WIDTH-1:0]              error_q;
  logic signed [SAMPLE_WIDTH-1:0]             sample_factor [PRODUCTS];
  logic [MULTIPLIERS-1:0][PRODUCT_WIDTH-1:0]  result;
  logic                                       first_clk;
  logic                                       second_clk;
  logic [MULTIPLIERS-1:0][PRODUCT_WIDTH-1:0]  first_product;
  logic [MULTIPLIERS-1:0][PRODUCT_WIDTH-1:0]  second_product;
  logic [PRODUCT_WIDTH-1:0]                   product [PRODUCTS];

  // Symbol flags from the filter output on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_stage <= '0;
    end else begin
      symbol_stage <= {symbol_stage[14:6], symbol_valid};
    end
  end

  // Error port register
  // Only an error that will find its symbol is loaded, so the register
  // holds it through cycles 14 and 15, while the products are formed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_port_valid <= 1'b0;
    end else begin
      error_port_valid <= error_valid;
    end
  end

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_valid && symbol_stage[13]),
    .scan_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_port_data <= error_data;
  end

  assign pair = error_port_valid && symbol_stage[14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_stage_15 <= 1'b0;
      update_stage_16 <= 1'b0;
    end else begin
      update_stage_15 <= pair;
      update_stage_16 <= update_stage_15;
    end
  end

  // Regressor store
  // Each symbol keeps x[2n] and x[2n-1]. The older regressors come from the
  // entry of the symbol before, and read as zero for the first symbol after
  // reset. An entry holds its symbol from cycle 2 and is read in cycles 14
  // and 15, so eight entries cover the seven symbols in flight and the one
  // before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      history <= 1'b0;
    end else begin
      if (regressor_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (symbol_stage[15]) begin
        read_index <= read_index + 1'b1;
        history <= 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic                      store_clk;
    logic [2*SAMPLE_WIDTH-1:0] even;
    logic [2*SAMPLE_WIDTH-1:0] odd;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (regressor_valid && write_index == INDEX_WIDTH'(entry)),
      .scan_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      even <= regressor_pair[0];
      odd <= regressor_pair[1];
    end

    assign store_even[entry] = even;
    assign store_odd[entry] = odd;
  end

  assign previous_index = read_index - 1'b1;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_regressor
    if (tap == 0) begin : g_even
      assign regressor[tap] = store_even[read_index];
    end else if (tap == 1) begin : g_odd
      assign regressor[tap] = store_odd[read_index];
    end else if (tap == 2) begin : g_previous_even
      assign regressor[tap] = history ? store_even[previous_index] : '0;
    end else begin : g_previous_odd
      assign regressor[tap] = history ? store_odd[previous_index] : '0;
    end
  end

  // Update products
  // Products are numbered 4 * tap + 0 to 3 for P1 to P4. Multiplier m forms
  // product m in cycle 14 and product m + MULTIPLIERS in cycle 15. Both take
  // the same error part, because MULTIPLIERS is even.
  assign error_i = error_port_data[ERROR_WIDTH-1:0];
  assign error_q = error_port_data[2*ERROR_WIDTH-1:ERROR_WIDTH];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_factor
    assign sample_factor[4*tap] = regressor[tap][SAMPLE_WIDTH-1:0];
    assign sample_factor[4*tap+1] = regressor[tap][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    assign sample_factor[4*tap+2] = regressor[tap][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    assign sample_factor[4*tap+3] = regressor[tap][SAMPLE_WIDTH-1:0];
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic signed [ERROR_WIDTH-1:0]   error_factor;
    logic signed [SAMPLE_WIDTH-1:0]  sample;
    logic signed [PRODUCT_WIDTH-1:0] value;

    assign error_factor = (m % 2 == 0) ? error_i : error_q;
    assign sample = update_stage_15 ? sample_factor[m + MULTIPLIERS] : sample_factor[m];
    assign value = error_factor * sample;
    assign result[m] = value;
  end

  // Product registers
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pair),
    .scan_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_product <= result;
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (update_stage_15),
    .scan_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_product <= result;
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_product
    assign product[m] = first_product[m];
    assign product[m + MULTIPLIERS] = second_product[m];
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [PRODUCT_WIDTH-1:0] product_1;
    logic signed [PRODUCT_WIDTH-1:0] product_2;
    logic signed [PRODUCT_WIDTH-1:0] product_3;
    logic signed [PRODUCT_WIDTH-1:0] product_4;
    logic signed [UPDATE_WIDTH-1:0]  direct_sum_i;
    logic signed [UPDATE_WIDTH-1:0]  direct_sum_q;
    logic signed [UPDATE_WIDTH-1:0]  conjugate_sum_i;
    logic signed [UPDATE_WIDTH-1:0]  conjugate_sum_q;
    logic signed [UPDATE_WIDTH-1:0]  direct_step_i;
    logic signed [UPDATE_WIDTH-1:0]  direct_step_q;
    logic signed [UPDATE_WIDTH-1:0]  conjugate_step_i;
    logic signed [UPDATE_WIDTH-1:0]  conjugate_step_q;
    logic signed [ACC_WIDTH-1:0]     direct_i;
    logic signed [ACC_WIDTH-1:0]     direct_q;
    logic signed [ACC_WIDTH-1:0]     conjugate_i;
    logic signed [ACC_WIDTH-1:0]     conjugate_q;
    logic signed [TOTAL_WIDTH-1:0]   direct_total_i;
    logic signed [TOTAL_WIDTH-1:0]   direct_total_q;
    logic signed [TOTAL_WIDTH-1:0]   conjugate_total_i;
    logic signed [TOTAL_WIDTH-1:0]   conjugate_total_q;
    logic [ACC_WIDTH-1:0]            direct_next_i;
    logic [ACC_WIDTH-1:0]            direct_next_q;
    logic [ACC_WIDTH-1:0]            conjugate_next_i;
    logic [ACC_WIDTH-1:0]            conjugate_next_q;
    logic [COEFF_WIDTH-1:0]          direct_reset_i;
    logic                            direct_clk;
    logic                            conjugate_clk;

    assign product_1 = product[4*tap];
    assign product_2 = product[4*tap+1];
    assign product_3 = product[4*tap+2];
    assign product_4 = product[4*tap+3];

    // Step sizes and saturation
    assign direct_sum_i = product_1 + product_2;
    assign direct_sum_q = product_4 - product_3;
    assign conjugate_sum_i = product_1 - product_2;
    assign conjugate_sum_q = product_3 + product_4;

    assign direct_step_i = direct_sum_i >>> step_direct;
    assign direct_step_q = direct_sum_q >>> step_direct;
    assign conjugate_step_i = conjugate_sum_i >>> step_conjugate;
    assign conjugate_step_q = conjugate_sum_q >>> step_conjugate;

    assign direct_total_i = TOTAL_WIDTH'(direct_i) + TOTAL_WIDTH'(direct_step_i);
    assign direct_total_q = TOTAL_WIDTH'(direct_q) + TOTAL_WIDTH'(direct_step_q);
    assign conjugate_total_i = TOTAL_WIDTH'(conjugate_i) + TOTAL_WIDTH'(conjugate_step_i);
    assign conjugate_total_q = TOTAL_WIDTH'(conjugate_q) + TOTAL_WIDTH'(conjugate_step_q);

    assign direct_next_i = saturate_accumulator(direct_total_i);
    assign direct_next_q = saturate_accumulator(direct_total_q);
    assign conjugate_next_i = saturate_accumulator(conjugate_total_i);
    assign conjugate_next_q = saturate_accumulator(conjugate_total_q);

    // Tap accumulators
    assign direct_reset_i = (tap == 1) ? UNITY_HALF : '0;

    clock_gate u_direct_gate (
      .clk         (clk),
      .enable      ((update_stage_16 && adapt_direct) || direct_write[tap] || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (direct_clk)
    );

    always_ff @(posedge direct_clk) begin
      if (!rst_n) begin
        direct_i <= {direct_reset_i, FRACTION'(0)};
        direct_q <= '0;
      end else if (direct_write[tap]) begin
        direct_i <= {tap_write_data[COEFF_WIDTH-1:0], FRACTION'(0)};
        direct_q <= {tap_write_data[2*COEFF_WIDTH-1:COEFF_WIDTH], FRACTION'(0)};
      end else begin
        direct_i <= direct_next_i;
        direct_q <= direct_next_q;
      end
    end

    clock_gate u_conjugate_gate (
      .clk         (clk),
      .enable      ((update_stage_16 && adapt_conjugate) || conjugate_write[tap] || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (conjugate_clk)
    );

    always_ff @(posedge conjugate_clk) begin
      if (!rst_n) begin
        conjugate_i <= '0;
        conjugate_q <= '0;
      end else if (conjugate_write[tap]) begin
        conjugate_i <= {tap_write_data[COEFF_WIDTH-1:0], FRACTION'(0)};
        conjugate_q <= {tap_write_data[2*COEFF_WIDTH-1:COEFF_WIDTH], FRACTION'(0)};
      end else begin
        conjugate_i <= conjugate_next_i;
        conjugate_q <= conjugate_next_q;
      end
    end

    // Coefficients
    assign direct_coefficient[tap] = {
      direct_q[ACC_WIDTH-1:FRACTION],
      direct_i[ACC_WIDTH-1:FRACTION]
    };
    assign conjugate_coefficient[tap] = {
      conjugate_q[ACC_WIDTH-1:FRACTION],
      conjugate_i[ACC_WIDTH-1:FRACTION]
    };
  end

endmodule
