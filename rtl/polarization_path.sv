// ----------------------------------------------------------------------------
// polarization_path.sv
// Branch sum, derotation, decisions and error of one polarization
// ----------------------------------------------------------------------------
module polarization_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        main_valid,
  input  logic [31:0] main_data,
  input  logic        diversity_valid,
  input  logic [31:0] diversity_data,
  input  logic [2:0]  slicer_order,
  input  logic        track_enable,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic [3:0]  mse_shift,
  output logic        error_valid,
  output logic [23:0] error_data,
  output logic        soft_valid,
  output logic [27:0] soft_data,
  output logic [31:0] mse,
  output logic [15:0] phase
);

  // Capture (cycle 6)
  logic               main_capture_valid;
  logic        [31:0] main_capture_data;
  logic               diversity_capture_valid;
  logic        [31:0] diversity_capture_data;

  // Branch sum and trig (cycle 7)
  logic               sum_load;
  logic               sum_clk;
  logic               sum_valid;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  // Derotation products (cycle 8)
  logic               product_clk;
  logic               product_valid;
  logic signed [28:0] product_i_cosine;
  logic signed [28:0] product_q_sine;
  logic signed [28:0] product_q_cosine;
  logic signed [28:0] product_i_sine;
  logic signed [11:0] product_cosine;
  logic signed [11:0] product_sine;

  // Derotated symbol (cycle 9)
  logic               derotated_clk;
  logic signed [18:0] rotation_i;
  logic signed [18:0] rotation_q;
  logic signed [17:0] derotated_i_next;
  logic signed [17:0] derotated_q_next;
  logic               derotated_valid;
  logic signed [17:0] derotated_i;
  logic signed [17:0] derotated_q;
  logic signed [11:0] derotated_cosine;
  logic signed [11:0] derotated_sine;

  // Decision, derotated error and soft symbol (cycle 10)
  logic               decision_clk;
  logic        [15:8] decision_i_next;
  logic        [15:8] decision_q_next;
  logic signed [15:0] derotated_error_i_next;
  logic signed [15:0] derotated_error_q_next;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  logic signed [13:0] soft_i_next;
  logic signed [13:0] soft_q_next;
  logic               decision_valid;
  logic        [15:8] decision_i;
  logic        [15:8] decision_q;
  logic signed [15:0] derotated_error_i;
  logic signed [15:0] derotated_error_q;
  logic signed [13:0] soft_i;
  logic signed [13:0] soft_q;
  logic signed [17:0] decision_derotated_i;
  logic signed [17:0] decision_derotated_q;
  logic signed [11:0] decision_cosine;
  logic signed [11:0] decision_sine;

  // Back-rotation products (cycle 11)
  logic               backrotation_clk;
  logic               backrotation_valid;
  logic signed [27:0] backrotation_i_cosine;
  logic signed [27:0] backrotation_q_sine;
  logic signed [27:0] backrotation_q_cosine;
  logic signed [27:0] backrotation_i_sine;

  // Decision error (cycle 12)
  logic               decision_error_clk;
  logic signed [14:0] backrotated_i;
  logic signed [14:0] backrotated_q;
  logic signed [11:0] decision_error_i_next;
  logic signed [11:0] decision_error_q_next;
  logic               decision_error_valid;
  logic signed [11:0] decision_error_i;
  logic signed [11:0] decision_error_q;

  // Error broadcast (cycle 13)
  logic               broadcast_clk;

  // --------------------------------------------------------------------------
  // Capture registers (cycle 6)
  // --------------------------------------------------------------------------
  // Each capture register is placed beside its own partition. It stays a
  // separate register with no logic in front to leave placement free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_capture_valid <= 1'b0;
    end else begin
      main_capture_valid <= main_valid;
    end
  end

  always_ff @(posedge clk) begin
    main_capture_data <= main_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diversity_capture_valid <= 1'b0;
    end else begin
      diversity_capture_valid <= diversity_valid;
    end
  end

  always_ff @(posedge clk) begin
    diversity_capture_data <= diversity_data;
  end

  // --------------------------------------------------------------------------
  // Branch sum (cycle 7)
  // --------------------------------------------------------------------------
  assign sum_load = main_capture_valid && diversity_capture_valid;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .scan_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_load;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_i <= 17'(signed'(main_capture_data[15:0])) + 17'(signed'(diversity_capture_data[15:0]));
    sum_q <= 17'(signed'(main_capture_data[31:16])) + 17'(signed'(diversity_capture_data[31:16]));
  end

  // --------------------------------------------------------------------------
  // Phase tracker (trig in cycle 7, detector 11, loop filter 12, NCO 13)
  // --------------------------------------------------------------------------
  phase_tracker u_phase_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .trig_load      (sum_load),
    .cosine         (cosine),
    .sine           (sine),
    .decision_valid (decision_valid),
    .derotated_i    (decision_derotated_i),
    .derotated_q    (decision_derotated_q),
    .decision_i     ({decision_i, 8'd0}),
    .decision_q     ({decision_q, 8'd0}),
    .detector_valid (backrotation_valid),
    .filter_valid   (decision_error_valid),
    .track_enable   (track_enable),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .phase          (phase)
  );

  // --------------------------------------------------------------------------
  // Derotation products (cycle 8)
  // --------------------------------------------------------------------------
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .scan_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_i_cosine <= sum_i * cosine;
    product_q_sine   <= sum_q * sine;
    product_q_cosine <= sum_q * cosine;
    product_i_sine   <= sum_i * sine;
    product_cosine   <= cosine;
    product_sine     <= sine;
  end

  // --------------------------------------------------------------------------
  // Derotated symbol (cycle 9)
  // --------------------------------------------------------------------------
  assign rotation_i = 19'((30'(product_i_cosine) + 30'(product_q_sine) + 30'sd1024) >>> 11);
  assign rotation_q = 19'((30'(product_q_cosine) - 30'(product_i_sine) + 30'sd1024) >>> 11);

  saturate #(
    .INPUT_WIDTH  (19),
    .OUTPUT_WIDTH (18)
  ) u_derotated_i_clamp (
    .value  (rotation_i),
    .result (derotated_i_next)
  );

  saturate #(
    .INPUT_WIDTH  (19),
    .OUTPUT_WIDTH (18)
  ) u_derotated_q_clamp (
    .value  (rotation_q),
    .result (derotated_q_next)
  );

  clock_gate u_derotated_gate (
    .clk         (clk),
    .enable      (product_valid),
    .scan_enable (scan_en),
    .gated_clk   (derotated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derotated_valid <= 1'b0;
    end else begin
      derotated_valid <= product_valid;
    end
  end

  always_ff @(posedge derotated_clk) begin
    derotated_i      <= derotated_i_next;
    derotated_q      <= derotated_q_next;
    derotated_cosine <= product_cosine;
    derotated_sine   <= product_sine;
  end

  // --------------------------------------------------------------------------
  // Slicer, derotated error and soft symbol (cycle 10)
  // --------------------------------------------------------------------------
  slicer u_slicer_i (
    .order     (slicer_order),
    .derotated (derotated_i),
    .decision  (decision_i_next),
    .error     (derotated_error_i_next)
  );

  slicer u_slicer_q (
    .order     (slicer_order),
    .derotated (derotated_q),
    .decision  (decision_q_next),
    .error     (derotated_error_q_next)
  );

  assign rounded_i = 17'((19'(derotated_i) + 19'sd2) >>> 2);
  assign rounded_q = 17'((19'(derotated_q) + 19'sd2) >>> 2);

  saturate #(
    .INPUT_WIDTH  (17),
    .OUTPUT_WIDTH (14)
  ) u_soft_i_clamp (
    .value  (rounded_i),
    .result (soft_i_next)
  );

  saturate #(
    .INPUT_WIDTH  (17),
    .OUTPUT_WIDTH (14)
  ) u_soft_q_clamp (
    .value  (rounded_q),
    .result (soft_q_next)
  );

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (derotated_valid),
    .scan_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= derotated_valid;
    end
  end

  // Decision bits below 8 are zero for every order, so they are not stored
  always_ff @(posedge decision_clk) begin
    decision_i           <= decision_i_next;
    decision_q           <= decision_q_next;
    derotated_error_i    <= derotated_error_i_next;
    derotated_error_q    <= derotated_error_q_next;
    soft_i               <= soft_i_next;
    soft_q               <= soft_q_next;
    decision_derotated_i <= derotated_i;
    decision_derotated_q <= derotated_q;
    decision_cosine      <= derotated_cosine;
    decision_sine        <= derotated_sine;
  end

  assign soft_valid = decision_valid;
  assign soft_data  = {soft_q, soft_i};

  // --------------------------------------------------------------------------
  // Squared error and leaky average (cycles 11 and 12)
  // --------------------------------------------------------------------------
  mse_estimator u_mse_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .error_valid  (decision_valid),
    .error_i      (derotated_error_i),
    .error_q      (derotated_error_q),
    .square_valid (backrotation_valid),
    .mse_shift    (mse_shift),
    .mse          (mse)
  );

  // --------------------------------------------------------------------------
  // Back-rotation products (cycle 11)
  // --------------------------------------------------------------------------
  clock_gate u_backrotation_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .scan_enable (scan_en),
    .gated_clk   (backrotation_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backrotation_valid <= 1'b0;
    end else begin
      backrotation_valid <= decision_valid;
    end
  end

  always_ff @(posedge backrotation_clk) begin
    backrotation_i_cosine <= derotated_error_i * decision_cosine;
    backrotation_q_sine   <= derotated_error_q * decision_sine;
    backrotation_q_cosine <= derotated_error_q * decision_cosine;
    backrotation_i_sine   <= derotated_error_i * decision_sine;
  end

  // --------------------------------------------------------------------------
  // Decision error (cycle 12)
  // --------------------------------------------------------------------------
  assign backrotated_i = 15'((29'(backrotation_i_cosine) - 29'(backrotation_q_sine) + 29'sd8192) >>> 14);
  assign backrotated_q = 15'((29'(backrotation_q_cosine) + 29'(backrotation_i_sine) + 29'sd8192) >>> 14);

  saturate #(
    .INPUT_WIDTH  (15),
    .OUTPUT_WIDTH (12)
  ) u_error_i_clamp (
    .value  (backrotated_i),
    .result (decision_error_i_next)
  );

  saturate #(
    .INPUT_WIDTH  (15),
    .OUTPUT_WIDTH (12)
  ) u_error_q_clamp (
    .value  (backrotated_q),
    .result (decision_error_q_next)
  );

  clock_gate u_decision_error_gate (
    .clk         (clk),
    .enable      (backrotation_valid),
    .scan_enable (scan_en),
    .gated_clk   (decision_error_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_error_valid <= 1'b0;
    end else begin
      decision_error_valid <= backrotation_valid;
    end
  end

  always_ff @(posedge decision_error_clk) begin
    decision_error_i <= decision_error_i_next;
    decision_error_q <= decision_error_q_next;
  end

  // --------------------------------------------------------------------------
  // Error broadcast register (cycle 13)
  // --------------------------------------------------------------------------
  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (decision_error_valid),
    .scan_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= decision_error_valid;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    error_data <= {decision_error_q, decision_error_i};
  end

endmodule
