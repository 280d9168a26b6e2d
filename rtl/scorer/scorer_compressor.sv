// ============================================================================
// scorer_compressor.sv
// Four-to-two carry-save compressor row
// ============================================================================

module scorer_compressor #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  input  logic [WIDTH-1:0] operand_c,
  input  logic [WIDTH-1:0] operand_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-2:0] lateral;
  logic [WIDTH-1:0] lateral_in;
  logic [WIDTH-2:0] carry_out;

  // First full adder, its carry moves one bit across
  assign partial    = operand_a ^ operand_b ^ operand_c;
  assign lateral    = (operand_a[WIDTH-2:0] & operand_b[WIDTH-2:0]) | (operand_a[WIDTH-2:0] & operand_c[WIDTH-2:0]) | (operand_b[WIDTH-2:0] & operand_c[WIDTH-2:0]);
  assign lateral_in = {lateral, 1'b0};

  // Second full adder
  assign sum       = partial ^ operand_d ^ lateral_in;
  assign carry_out = (partial[WIDTH-2:0] & operand_d[WIDTH-2:0]) | (partial[WIDTH-2:0] & lateral_in[WIDTH-2:0]) | (operand_d[WIDTH-2:0] & lateral_in[WIDTH-2:0]);
  assign carry     = {carry_out, 1'b0};

endmodule
