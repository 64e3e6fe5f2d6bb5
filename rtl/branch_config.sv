// ----------------------------------------------------------------------------
// branch_config.sv
// Partition registers, tap write and read-back
// ----------------------------------------------------------------------------
module branch_config
  import coshocton_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               cfg_write,
  input  logic                               cfg_read,
  input  logic [5:0]                         cfg_address,
  input  logic [31:0]                        cfg_write_data,
  output logic                               cfg_read_valid,
  output logic [31:0]                        cfg_read_data,
  output logic                               adapt_direct,
  output logic                               adapt_conjugate,
  output logic [3:0]                         step_direct,
  output logic [3:0]                         step_conjugate,
  output logic [7:0]                         delay,
  output logic                               delay_write,
  input  logic                               fill_done,
  output logic [TAPS-1:0]                    direct_write,
  output logic [TAPS-1:0]                    conjugate_write,
  output logic [2*COEFF_WIDTH-1:0]           tap_write_data,
  input  logic [TAPS-1:0][2*COEFF_WIDTH-1:0] direct_coefficient,
  input  logic [TAPS-1:0][2*COEFF_WIDTH-1:0] conjugate_coefficient
);

  // Word addresses
  localparam logic [5:0] CONTROL_WORD    = 6'd0;
  localparam logic [5:0] DELAY_WORD      = 6'd1;
  localparam logic [5:0] FILL_WORD       = 6'd2;
  localparam logic [3:0] DIRECT_GROUP    = 4'd2;
  localparam logic [3:0] CONJUGATE_GROUP = 4'd3;

  logic             port_clk;
  logic             write_port;
  logic             read_port;
  logic [5:0]       address_port;
  logic [31:0]      data_port;

  logic             control_write;
  logic             control_clk;
  logic             delay_clk;
  logic             read_clk;
  logic [1:0]       tap_index;
  logic             direct_access;
  logic             conjugate_access;
  logic [3:0][31:0] direct_words;
  logic [3:0][31:0] conjugate_words;
  logic [31:0]      read_value;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_port <= 1'b0;
      read_port <= 1'b0;
    end else begin
      write_port <= cfg_write;
      read_port <= cfg_read;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (cfg_write || cfg_read),
    .scan_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    address_port <= cfg_address;
    data_port <= cfg_write_data;
  end

  // Write decode
  assign control_write = write_port && address_port == CONTROL_WORD;
  assign delay_write = write_port && address_port == DELAY_WORD;

  assign tap_index = address_port[1:0];
  assign direct_access = address_port[5:2] == DIRECT_GROUP;
  assign conjugate_access = address_port[5:2] == CONJUGATE_GROUP;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_write
    assign direct_write[tap] = write_port && direct_access && tap_index == 2'(tap);
    assign conjugate_write[tap] = write_port && conjugate_access && tap_index == 2'(tap);
  end

  assign tap_write_data = data_port;

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      adapt_direct <= 1'b0;
      adapt_conjugate <= 1'b0;
      step_direct <= 4'd8;
      step_conjugate <= 4'd8;
    end else begin
      adapt_direct <= data_port[0];
      adapt_conjugate <= data_port[1];
      step_direct <= data_port[7:4];
      step_conjugate <= data_port[11:8];
    end
  end

  // DELAY
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_write || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= data_port[7:0];
    end
  end

  // Read-back
  // Each tap group has four words, and those beyond TAPS read as zero.
  for (genvar word = 0; word < 4; word++) begin : g_tap_word
    if (word < TAPS) begin : g_tap
      assign direct_words[word] = direct_coefficient[word];
      assign conjugate_words[word] = conjugate_coefficient[word];
    end else begin : g_reserved
      assign direct_words[word] = '0;
      assign conjugate_words[word] = '0;
    end
  end

  always_comb begin
    read_value = '0;
    if (address_port == CONTROL_WORD) begin
      read_value = {20'd0, step_conjugate, step_direct, 2'd0, adapt_conjugate, adapt_direct};
    end else if (address_port == DELAY_WORD) begin
      read_value = {24'd0, delay};
    end else if (address_port == FILL_WORD) begin
      read_value = {31'd0, fill_done};
    end else if (direct_access) begin
      read_value = direct_words[tap_index];
    end else if (conjugate_access) begin
      read_value = conjugate_words[tap_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_read_valid <= 1'b0;
    end else begin
      cfg_read_valid <= read_port;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_port),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_read_data <= read_value;
  end

endmodule
