// ============================================================================
// scorer_bound_tree.sv
// Upper and lower bound sums of one block
// ============================================================================

module scorer_bound_tree (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [255:0] code_max,
  input  logic [255:0] code_min,
  output logic [17:0]  upper_sum,
  output logic [17:0]  upper_carry,
  output logic [17:0]  lower_sum,
  output logic [17:0]  lower_carry
);

  logic [511:0]  query;
  logic [287:0]  pair_sum;
  logic [255:0]  upper_code;
  logic [255:0]  lower_code;
  logic [119:0]  upper_group_sum;
  logic [119:0]  upper_group_carry;
  logic [119:0]  lower_group_sum;
  logic [119:0]  lower_group_carry;
  logic [119:0]  upper_stage3_sum;
  logic [119:0]  upper_stage3_carry;
  logic [119:0]  lower_stage3_sum;
  logic [119:0]  lower_stage3_carry;
  logic [287:0]  upper_operands;
  logic [287:0]  lower_operands;
  logic [17:0]   upper_tree_sum;
  logic [17:0]   upper_tree_carry;
  logic [17:0]   lower_tree_sum;
  logic [17:0]   lower_tree_carry;

  // Own copy of the query, placed with the lane
  scorer_lane_query u_query (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .query      (query),
    .pair_sum   (pair_sum)
  );

  // Code choice by query sign
  for (genvar d = 0; d < 64; d++) begin : g_dimension
    assign upper_code[4*d +: 4] = query[8*d+7] ? code_min[4*d +: 4] : code_max[4*d +: 4];
    assign lower_code[4*d +: 4] = query[8*d+7] ? code_max[4*d +: 4] : code_min[4*d +: 4];
  end

  // Eight groups of eight dimensions
  for (genvar g = 0; g < 8; g++) begin : g_group
    scorer_bound_group u_upper (
      .query    (query[64*g +: 64]),
      .pair_sum (pair_sum[36*g +: 36]),
      .code     (upper_code[32*g +: 32]),
      .sum      (upper_group_sum[15*g +: 15]),
      .carry    (upper_group_carry[15*g +: 15])
    );

    scorer_bound_group u_lower (
      .query    (query[64*g +: 64]),
      .pair_sum (pair_sum[36*g +: 36]),
      .code     (lower_code[32*g +: 32]),
      .sum      (lower_group_sum[15*g +: 15]),
      .carry    (lower_group_carry[15*g +: 15])
    );
  end

  // Stage 3
  always_ff @(posedge clock) begin
    upper_stage3_sum   <= upper_group_sum;
    upper_stage3_carry <= upper_group_carry;
    lower_stage3_sum   <= lower_group_sum;
    lower_stage3_carry <= lower_group_carry;
  end

  // Group sums to one sum
  for (genvar g = 0; g < 8; g++) begin : g_operand
    assign upper_operands[36*g +: 18]      = {3'd0, upper_stage3_sum[15*g +: 15]};
    assign upper_operands[36*g+18 +: 18]   = {3'd0, upper_stage3_carry[15*g +: 15]};
    assign lower_operands[36*g +: 18]      = {3'd0, lower_stage3_sum[15*g +: 15]};
    assign lower_operands[36*g+18 +: 18]   = {3'd0, lower_stage3_carry[15*g +: 15]};
  end

  scorer_compressor_tree #(
    .WIDTH (18)
  ) u_upper_tree (
    .operands (upper_operands),
    .sum      (upper_tree_sum),
    .carry    (upper_tree_carry)
  );

  scorer_compressor_tree #(
    .WIDTH (18)
  ) u_lower_tree (
    .operands (lower_operands),
    .sum      (lower_tree_sum),
    .carry    (lower_tree_carry)
  );

  // Stage 4
  always_ff @(posedge clock) begin
    upper_sum   <= upper_tree_sum;
    upper_carry <= upper_tree_carry;
    lower_sum   <= lower_tree_sum;
    lower_carry <= lower_tree_carry;
  end

endmodule
