// ----------------------------------------------------------------------------
// saturate.sv
// Signed clamp to a narrower width
// ----------------------------------------------------------------------------
module saturate #(
  parameter int INPUT_WIDTH  = 19,
  parameter int OUTPUT_WIDTH = 18
) (
  input  logic signed [INPUT_WIDTH-1:0]  value,
  output logic signed [OUTPUT_WIDTH-1:0] result
);

  localparam int HEAD_WIDTH = INPUT_WIDTH - OUTPUT_WIDTH + 1;

  localparam logic signed [OUTPUT_WIDTH-1:0] HIGHEST = {1'b0, {(OUTPUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUTPUT_WIDTH-1:0] LOWEST  = {1'b1, {(OUTPUT_WIDTH-1){1'b0}}};

  logic [HEAD_WIDTH-1:0] head;
  logic                  in_range;

  // Range check on the bits above the output sign
  assign head     = value[INPUT_WIDTH-1:OUTPUT_WIDTH-1];
  assign in_range = (head == {HEAD_WIDTH{1'b0}}) || (head == {HEAD_WIDTH{1'b1}});

  always_comb begin
    if (in_range) begin
      result = value[OUTPUT_WIDTH-1:0];
    end else if (value[INPUT_WIDTH-1]) begin
      result = LOWEST;
    end else begin
      result = HIGHEST;
    end
  end

endmodule
