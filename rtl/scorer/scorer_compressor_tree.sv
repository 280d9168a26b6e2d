// ============================================================================
// scorer_compressor_tree.sv
// Sixteen operands to carry-save sum and carry
// ============================================================================

// Carries out of the top bit are dropped. Every operand is non-negative and
// the total fits in WIDTH bits, so no dropped carry can be set.
module scorer_compressor_tree #(
  parameter int WIDTH = 16
) (
  input  logic [16*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]    sum,
  output logic [WIDTH-1:0]    carry
);

  logic [8*WIDTH-1:0] level1;
  logic [4*WIDTH-1:0] level2;

  // Sixteen to eight
  for (genvar i = 0; i < 4; i++) begin : g_level1
    scorer_compressor #(
      .WIDTH (WIDTH)
    ) u_compressor (
      .operand_a (operands[(4*i)*WIDTH +: WIDTH]),
      .operand_b (operands[(4*i+1)*WIDTH +: WIDTH]),
      .operand_c (operands[(4*i+2)*WIDTH +: WIDTH]),
      .operand_d (operands[(4*i+3)*WIDTH +: WIDTH]),
      .sum       (level1[(2*i)*WIDTH +: WIDTH]),
      .carry     (level1[(2*i+1)*WIDTH +: WIDTH])
    );
  end

  // Eight to four
  for (genvar i = 0; i < 2; i++) begin : g_level2
    scorer_compressor #(
      .WIDTH (WIDTH)
    ) u_compressor (
      .operand_a (level1[(4*i)*WIDTH +: WIDTH]),
      .operand_b (level1[(4*i+1)*WIDTH +: WIDTH]),
      .operand_c (level1[(4*i+2)*WIDTH +: WIDTH]),
      .operand_d (level1[(4*i+3)*WIDTH +: WIDTH]),
      .sum       (level2[(2*i)*WIDTH +: WIDTH]),
      .carry     (level2[(2*i+1)*WIDTH +: WIDTH])
    );
  end

  // Four to two
  scorer_compressor #(
    .WIDTH (WIDTH)
  ) u_compressor (
    .operand_a (level2[0 +: WIDTH]),
    .operand_b (level2[WIDTH +: WIDTH]),
    .operand_c (level2[2*WIDTH +: WIDTH]),
    .operand_d (level2[3*WIDTH +: WIDTH]),
    .sum       (sum),
    .carry     (carry)
  );

endmodule
