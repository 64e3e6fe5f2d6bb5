// ----------------------------------------------------------------------------
// register_file.sv
// Global registers and partition configuration bus
// ----------------------------------------------------------------------------
module register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // AXI slave, aclk registers
  input  logic             request,
  input  logic             request_write,
  input  logic [11:2]      request_address,
  input  logic [31:0]      request_write_data,
  output logic             response_valid,
  output logic             response_error,
  output logic [31:0]      response_data,
  output logic             busy,

  // Data path, index 0 for H and 1 for V
  input  logic [3:0]       lone_sample,
  input  logic [1:0][31:0] mse,
  input  logic [1:0][15:0] phase,
  output logic [1:0][2:0]  slicer_order,
  output logic [1:0]       track_enable,
  output logic [1:0][4:0]  kp_shift,
  output logic [1:0][4:0]  ki_shift,
  output logic [1:0][3:0]  mse_shift,

  // Partition configuration ports
  output logic [3:0]       cfg_write,
  output logic [3:0]       cfg_read,
  output logic [5:0]       cfg_address,
  output logic [31:0]      cfg_write_data,
  input  logic [3:0]       cfg_read_valid,
  input  logic [3:0][31:0] cfg_read_data
);

  // Global map, word addresses
  localparam logic [5:0]  ID_WORD          = 6'h00;
  localparam logic [5:0]  STATUS_WORD      = 6'h01;
  localparam logic [5:0]  H_CONTROL_WORD   = 6'h04;
  localparam logic [5:0]  H_MSE_SHIFT_WORD = 6'h05;
  localparam logic [5:0]  H_MSE_WORD       = 6'h06;
  localparam logic [5:0]  H_PHASE_WORD     = 6'h07;
  localparam logic [5:0]  V_CONTROL_WORD   = 6'h08;
  localparam logic [5:0]  V_MSE_SHIFT_WORD = 6'h09;
  localparam logic [5:0]  V_MSE_WORD       = 6'h0A;
  localparam logic [5:0]  V_PHASE_WORD     = 6'h0B;
  localparam logic [31:0] ID_VALUE         = 32'h4344_5631;

  logic             request_seen;
  logic             start;
  logic [3:0]       region;
  logic [5:0]       word;
  logic             global_access;
  logic [3:0]       window_select;
  logic             window_access;
  logic             unmapped;
  logic             global_write;
  logic             immediate;
  logic [31:0]      global_read_data;
  logic [1:0][31:0] control_value;
  logic [1:0][31:0] mse_shift_value;
  logic [3:0]       status;
  logic [3:0]       status_clear;
  logic [3:0]       forward_write [3];
  logic [3:0]       forward_read [3];
  logic [5:0]       forward_address [3];
  logic [31:0]      forward_data [3];
  logic [31:0]      return_merge;
  logic             return_valid_1;
  logic [31:0]      return_data_1;
  logic             return_clk_1;
  logic             return_valid_2;
  logic [31:0]      return_data_2;
  logic             return_clk_2;
  logic             response_first;
  logic             response_load;
  logic             response_data_clk;

  // The request lasts one aclk cycle, which is two clk cycles, so only its
  // first cycle starts an access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  assign start = request && !request_seen;

  // Address decode
  assign region        = request_address[11:8];
  assign word          = request_address[7:2];
  assign global_access = (region == 4'd0);
  assign unmapped      = (region > 4'd4);
  assign global_write  = start && request_write && global_access;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_select[i] = (region == 4'(i + 1));
    end
  end

  assign window_access = |window_select;

  // Status, set wins over clear
  assign status_clear = (global_write && (word == STATUS_WORD)) ? request_write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | lone_sample;
    end
  end

  // Polarization control
  for (genvar p = 0; p < 2; p++) begin : g_polarization
    localparam logic [5:0] CONTROL_WORD   = (p == 0) ? H_CONTROL_WORD : V_CONTROL_WORD;
    localparam logic [5:0] MSE_SHIFT_WORD = (p == 0) ? H_MSE_SHIFT_WORD : V_MSE_SHIFT_WORD;

    logic       control_clk;
    logic       mse_shift_clk;
    logic [2:0] order;
    logic       track;
    logic [4:0] proportional;
    logic [4:0] integral;
    logic [3:0] shift;

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      ((global_write && (word == CONTROL_WORD)) || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        order        <= 3'd0;
        track        <= 1'b0;
        proportional <= 5'd8;
        integral     <= 5'd16;
      end else begin
        order        <= request_write_data[2:0];
        track        <= request_write_data[8];
        proportional <= request_write_data[20:16];
        integral     <= request_write_data[28:24];
      end
    end

    clock_gate u_mse_shift_gate (
      .clk         (clk),
      .enable      ((global_write && (word == MSE_SHIFT_WORD)) || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (mse_shift_clk)
    );

    always_ff @(posedge mse_shift_clk) begin
      if (!rst_n) begin
        shift <= 4'd4;
      end else begin
        shift <= request_write_data[3:0];
      end
    end

    assign slicer_order[p]    = order;
    assign track_enable[p]    = track;
    assign kp_shift[p]        = proportional;
    assign ki_shift[p]        = integral;
    assign mse_shift[p]       = shift;
    assign control_value[p]   = {3'd0, integral, 3'd0, proportional, 7'd0, track, 5'd0, order};
    assign mse_shift_value[p] = {28'd0, shift};
  end

  // Global read
  always_comb begin
    global_read_data = '0;
    case (word)
      ID_WORD          : global_read_data = ID_VALUE;
      STATUS_WORD      : global_read_data = {28'd0, status};
      H_CONTROL_WORD   : global_read_data = control_value[0];
      H_MSE_SHIFT_WORD : global_read_data = mse_shift_value[0];
      H_MSE_WORD       : global_read_data = mse[0];
      H_PHASE_WORD     : global_read_data = {16'd0, phase[0]};
      V_CONTROL_WORD   : global_read_data = control_value[1];
      V_MSE_SHIFT_WORD : global_read_data = mse_shift_value[1];
      V_MSE_WORD       : global_read_data = mse[1];
      V_PHASE_WORD     : global_read_data = {16'd0, phase[1]};
      default          : global_read_data = '0;
    endcase
  end

  // Configuration bus, three stages to the partition pins
  config_bus_stage u_forward_stage_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_in    (start && request_write ? window_select : 4'd0),
    .read_in     (start && !request_write ? window_select : 4'd0),
    .address_in  (word),
    .data_in     (request_write_data),
    .write_out   (forward_write[0]),
    .read_out    (forward_read[0]),
    .address_out (forward_address[0]),
    .data_out    (forward_data[0])
  );

  config_bus_stage u_forward_stage_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_in    (forward_write[0]),
    .read_in     (forward_read[0]),
    .address_in  (forward_address[0]),
    .data_in     (forward_data[0]),
    .write_out   (forward_write[1]),
    .read_out    (forward_read[1]),
    .address_out (forward_address[1]),
    .data_out    (forward_data[1])
  );

  config_bus_stage u_forward_stage_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_in    (forward_write[1]),
    .read_in     (forward_read[1]),
    .address_in  (forward_address[1]),
    .data_in     (forward_data[1]),
    .write_out   (forward_write[2]),
    .read_out    (forward_read[2]),
    .address_out (forward_address[2]),
    .data_out    (forward_data[2])
  );

  assign cfg_write      = forward_write[2];
  assign cfg_read       = forward_read[2];
  assign cfg_address    = forward_address[2];
  assign cfg_write_data = forward_data[2];

  // Read return, two transport stages. The partitions hold their read data
  // between reads, so the merge selects by valid.
  always_comb begin
    return_merge = '0;
    for (int i = 0; i < 4; i++) begin
      return_merge = return_merge | (cfg_read_data[i] & {32{cfg_read_valid[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
    end else begin
      return_valid_1 <= |cfg_read_valid;
      return_valid_2 <= return_valid_1;
    end
  end

  clock_gate u_return_gate_1 (
    .clk         (clk),
    .enable      (|cfg_read_valid),
    .scan_enable (scan_en),
    .gated_clk   (return_clk_1)
  );

  always_ff @(posedge return_clk_1) begin
    return_data_1 <= return_merge;
  end

  clock_gate u_return_gate_2 (
    .clk         (clk),
    .enable      (return_valid_1),
    .scan_enable (scan_en),
    .gated_clk   (return_clk_2)
  );

  always_ff @(posedge return_clk_2) begin
    return_data_2 <= return_data_1;
  end

  // The response pulse lasts two clk cycles, so exactly one aclk edge sees it.
  // Window reads answer when their data return, every other access at once.
  assign immediate     = start && !(window_access && !request_write);
  assign response_load = immediate || return_valid_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_first <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_first <= response_load;
      response_valid <= response_load || response_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (response_load) begin
      response_error <= immediate && unmapped;
    end
  end

  clock_gate u_response_data_gate (
    .clk         (clk),
    .enable      ((immediate && !request_write) || return_valid_2),
    .scan_enable (scan_en),
    .gated_clk   (response_data_clk)
  );

  always_ff @(posedge response_data_clk) begin
    if (return_valid_2) begin
      response_data <= return_data_2;
    end else if (global_access) begin
      response_data <= global_read_data;
    end else begin
      response_data <= '0;
    end
  end

  // Busy until the last cycle of the response pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || (busy && !(response_valid && !response_first));
    end
  end

endmodule
