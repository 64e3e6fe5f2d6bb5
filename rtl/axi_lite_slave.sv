// ----------------------------------------------------------------------------
// axi_lite_slave.sv
// AXI4-Lite slave on aclk, one transfer at a time
// ----------------------------------------------------------------------------
module axi_lite_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Register file, clk registers sampled at aclk edges
  input  logic         core_block,
  input  logic         busy,
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [31:0]  response_data,
  output logic         request,
  output logic         request_write,
  output logic [11:2]  request_address,
  output logic [31:0]  request_write_data
);

  // One-hot states
  localparam int IDLE    = 0;
  localparam int WACCEPT = 1;
  localparam int RACCEPT = 2;
  localparam int WWAIT   = 3;
  localparam int RWAIT   = 4;
  localparam int BRESP   = 5;
  localparam int RRESP   = 6;

  logic [6:0] state;
  logic [6:0] state_next;
  logic       accept_allowed;
  logic       start_write;
  logic       start_read;
  logic       wait_done;
  logic       read_done;
  logic       write_error;
  logic       read_error;
  logic       capture_clk;
  logic       read_data_clk;

  // Next state
  assign accept_allowed = !core_block && !busy;
  assign start_write    = state[IDLE] && accept_allowed && s_axi_awvalid && s_axi_wvalid;
  assign start_read     = state[IDLE] && accept_allowed && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;
  assign wait_done      = response_valid || core_block;

  always_comb begin
    state_next[IDLE]    = (state[IDLE] && !start_write && !start_read)
                       || (state[BRESP] && s_axi_bready)
                       || (state[RRESP] && s_axi_rready);
    state_next[WACCEPT] = start_write;
    state_next[RACCEPT] = start_read;
    state_next[WWAIT]   = state[WACCEPT] || (state[WWAIT] && !wait_done);
    state_next[RWAIT]   = state[RACCEPT] || (state[RWAIT] && !wait_done);
    state_next[BRESP]   = (state[WWAIT] && wait_done) || (state[BRESP] && !s_axi_bready);
    state_next[RRESP]   = (state[RWAIT] && wait_done) || (state[RRESP] && !s_axi_rready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 7'b0000001;
    end else begin
      state <= state_next;
    end
  end

  // Handshake outputs are state bits
  assign s_axi_awready = state[WACCEPT];
  assign s_axi_wready  = state[WACCEPT];
  assign s_axi_arready = state[RACCEPT];
  assign s_axi_bvalid  = state[BRESP];
  assign s_axi_rvalid  = state[RRESP];

  // Request for one aclk cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= state[WACCEPT] || state[RACCEPT];
    end
  end

  // Address and data capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (state[WACCEPT] || state[RACCEPT]),
    .scan_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write      <= state[WACCEPT];
    request_address    <= state[WACCEPT] ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    request_write_data <= s_axi_wdata;
  end

  // Responses. A transfer that the core reset overtakes ends in SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (state[WWAIT] && wait_done) begin
      write_error <= !response_valid || response_error;
    end
  end

  assign read_done = state[RWAIT] && wait_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else if (read_done) begin
      read_error <= !response_valid || response_error;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n || !response_valid) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= response_data;
    end
  end

endmodule
