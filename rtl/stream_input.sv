// ----------------------------------------------------------------------------
// stream_input.sv
// Port and transport registers of one branch pair
// ----------------------------------------------------------------------------
module stream_input
  import coshocton_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      main_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] main_data,
  input  logic                      diversity_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] diversity_data,
  output logic                      main_sample_valid,
  output logic [2*SAMPLE_WIDTH-1:0] main_sample_data,
  output logic                      diversity_sample_valid,
  output logic [2*SAMPLE_WIDTH-1:0] diversity_sample_data,
  output logic                      main_lone,
  output logic                      diversity_lone
);

  logic                      main_port_valid;
  logic [2*SAMPLE_WIDTH-1:0] main_port_data;
  logic                      diversity_port_valid;
  logic [2*SAMPLE_WIDTH-1:0] diversity_port_data;
  logic                      paired;
  logic                      main_port_clk;
  logic                      diversity_port_clk;
  logic                      main_transport_clk;
  logic                      diversity_transport_clk;

  // Port registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_port_valid      <= 1'b0;
      diversity_port_valid <= 1'b0;
    end else begin
      main_port_valid      <= main_valid;
      diversity_port_valid <= diversity_valid;
    end
  end

  clock_gate u_main_port_gate (
    .clk         (clk),
    .enable      (main_valid),
    .scan_enable (scan_en),
    .gated_clk   (main_port_clk)
  );

  always_ff @(posedge main_port_clk) begin
    main_port_data <= main_data;
  end

  clock_gate u_diversity_port_gate (
    .clk         (clk),
    .enable      (diversity_valid),
    .scan_enable (scan_en),
    .gated_clk   (diversity_port_clk)
  );

  always_ff @(posedge diversity_port_clk) begin
    diversity_port_data <= diversity_data;
  end

  // Pairing
  assign paired = main_port_valid && diversity_port_valid;

  // Transport registers and lone-sample pulses. Both valid registers carry
  // the same value, but each is kept beside its own partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_sample_valid      <= 1'b0;
      diversity_sample_valid <= 1'b0;
      main_lone              <= 1'b0;
      diversity_lone         <= 1'b0;
    end else begin
      main_sample_valid      <= paired;
      diversity_sample_valid <= paired;
      main_lone              <= main_port_valid && !diversity_port_valid;
      diversity_lone         <= diversity_port_valid && !main_port_valid;
    end
  end

  clock_gate u_main_transport_gate (
    .clk         (clk),
    .enable      (paired),
    .scan_enable (scan_en),
    .gated_clk   (main_transport_clk)
  );

  always_ff @(posedge main_transport_clk) begin
    main_sample_data <= main_port_data;
  end

  clock_gate u_diversity_transport_gate (
    .clk         (clk),
    .enable      (paired),
    .scan_enable (scan_en),
    .gated_clk   (diversity_transport_clk)
  );

  always_ff @(posedge diversity_transport_clk) begin
    diversity_sample_data <= diversity_port_data;
  end

endmodule
