// ----------------------------------------------------------------------------
// config_bus_stage.sv
// One forward stage of the configuration bus
// ----------------------------------------------------------------------------
module config_bus_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  write_in,
  input  logic [3:0]  read_in,
  input  logic [5:0]  address_in,
  input  logic [31:0] data_in,
  output logic [3:0]  write_out,
  output logic [3:0]  read_out,
  output logic [5:0]  address_out,
  output logic [31:0] data_out
);

  logic load;
  logic stage_clk;

  // Strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_out <= '0;
      read_out  <= '0;
    end else begin
      write_out <= write_in;
      read_out  <= read_in;
    end
  end

  // Address and data move only with an access
  assign load = |{write_in, read_in};

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    address_out <= address_in;
    data_out    <= data_in;
  end

endmodule
