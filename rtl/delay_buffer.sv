// ----------------------------------------------------------------------------
// delay_buffer.sv
// Programmable sample delay in two SRAMs
// ----------------------------------------------------------------------------
module delay_buffer
  import coshocton_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      port_valid,
  input  logic                      port_even,
  input  logic [2*SAMPLE_WIDTH-1:0] port_data,
  input  logic [7:0]                delay,
  input  logic                      delay_write,
  output logic                      fill_done,
  output logic                      read_valid,
  output logic                      read_even,
  output logic [2*SAMPLE_WIDTH-1:0] read_sample
);

  localparam int MEMORY_WIDTH = 16;
  localparam int PAD_WIDTH    = MEMORY_WIDTH - SAMPLE_WIDTH;

  logic [7:0]                write_pointer;
  logic [7:0]                write_pointer_next;
  logic [7:0]                read_address;
  logic                      memory_used;
  logic                      memory_write;
  logic [7:0]                fill_count;

  logic [MEMORY_WIDTH-1:0]   write_data_i;
  logic [MEMORY_WIDTH-1:0]   write_data_q;
  logic [MEMORY_WIDTH-1:0]   memory_data_i;
  logic [MEMORY_WIDTH-1:0]   memory_data_q;

  logic                      read_clk;
  logic                      memory_clk;
  logic                      bypass_clk;
  logic [SAMPLE_WIDTH-1:0]   memory_sample_i;
  logic [SAMPLE_WIDTH-1:0]   memory_sample_q;
  logic [2*SAMPLE_WIDTH-1:0] previous_sample;
  logic [2*SAMPLE_WIDTH-1:0] bypass_sample;
  logic                      read_zero;
  logic                      read_bypass;

  // Pointers
  // The SRAMs take a sample's read address at the edge that loads the
  // sample into the port register, so the address is formed a cycle early
  // from the next write pointer. The current delay is good enough there,
  // because the first sample after a DELAY write reads zero or the bypass.
  // Delays of 0 and 1 are served from registers, because with back-to-back
  // samples a delay of 1 would read the word written at that same edge.
  assign write_pointer_next = write_pointer + 8'(port_valid);
  assign read_address = write_pointer_next - delay;
  assign memory_used = delay > 8'd1;

  // Writes are held off while the delay is below 2, and the write pointer
  // keeps counting. A skipped word is never read: the delay reaches 2 only
  // through a DELAY write, which clears the fill count, and the read
  // register gives zero until every word in its reach was written since.
  assign memory_write = port_valid && memory_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (delay_write) begin
      fill_count <= '0;
    end else if (port_valid && fill_count != 8'hff) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  assign fill_done = fill_count >= delay;

  // SRAMs
  assign write_data_i = {PAD_WIDTH'(0), port_data[SAMPLE_WIDTH-1:0]};
  assign write_data_q = {PAD_WIDTH'(0), port_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]};

  sram_2p_256x16 u_memory_i (
    .clk           (clk),
    .write_enable  (memory_write),
    .write_address (write_pointer),
    .write_data    (write_data_i),
    .read_enable   (memory_used),
    .read_address  (read_address),
    .read_data     (memory_data_i)
  );

  sram_2p_256x16 u_memory_q (
    .clk           (clk),
    .write_enable  (memory_write),
    .write_address (write_pointer),
    .write_data    (write_data_q),
    .read_enable   (memory_used),
    .read_address  (read_address),
    .read_data     (memory_data_q)
  );

  // Read registers
  // Each source of the read register loads only in the regime that reads
  // it. The conditions take the delay of the sample's own cycle, which a
  // DELAY write changes at the edge that clears the fill count.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (port_valid),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (port_valid && memory_used),
    .scan_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (port_valid && !memory_used),
    .scan_enable (scan_en),
    .gated_clk   (bypass_clk)
  );


  always_ff @(posedge memory_clk) begin
    memory_sample_i <= memory_data_i[SAMPLE_WIDTH-1:0];
    memory_sample_q <= memory_data_q[SAMPLE_WIDTH-1:0];
  end

  always_ff @(posedge bypass_clk) begin
    previous_sample <= port_data;
  end

  always_ff @(posedge bypass_clk) begin
    if (delay == 8'd0) begin
      bypass_sample <= port_data;
    end else begin
      bypass_sample <= previous_sample;
    end
  end

  always_ff @(posedge read_clk) begin
    read_zero <= fill_count < delay;
    read_bypass <= delay < 8'd2;
    read_even <= port_even;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_valid;
    end
  end

  // Read value
  always_comb begin
    if (read_zero) begin
      read_sample = '0;
    end else if (read_bypass) begin
      read_sample = bypass_sample;
    end else begin
      read_sample = {memory_sample_q, memory_sample_i};
    end
  end

endmodule
