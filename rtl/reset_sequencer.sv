// ----------------------------------------------------------------------------
// reset_sequencer.sv
// Core reset stretching and ordering
// ----------------------------------------------------------------------------
module reset_sequencer (
  input  logic clk,
  input  logic synchronized_reset_n,
  output logic core_block,
  output logic core_reset,
  output logic branch_reset
);

  logic       request;
  logic [3:0] count;
  logic [2:0] block_delay;

  assign request = !synchronized_reset_n;

  // These registers have no reset, because the reset request itself drives
  // them to known values.
  always_ff @(posedge clk) begin
    if (request) begin
      count <= 4'd0;
    end else if (count != 4'd15) begin
      count <= count + 4'd1;
    end
  end

  // Block the AXI slave first, release it last
  always_ff @(posedge clk) begin
    core_block <= request || (count < 4'd11);
  end

  always_ff @(posedge clk) begin
    block_delay <= {block_delay[1:0], core_block};
  end

  // Core and partition resets
  always_ff @(posedge clk) begin
    core_reset <= block_delay[2] && (request || (count < 4'd7));
  end

  always_ff @(posedge clk) begin
    branch_reset <= core_reset;
  end

endmodule
