// ============================================================================
// scorer_query.sv
// Per-query bound offsets and skip settings
// ============================================================================

module scorer_query (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [15:0]  cfg_margin,
  input  logic         cfg_skip_enable,
  output logic [22:0]  offset_upper,
  output logic [22:0]  offset_lower,
  output logic [13:0]  cross_offset,
  output logic         skip_enable
);

  // Removes the row bias of the bound groups, 16 * 32 * 3832
  localparam logic [22:0] UPPER_BIAS = 23'd1961984;
  // Adds the 128 bias of each negative element, 15 * 64 * 128 more
  localparam logic [22:0] LOWER_BIAS = 23'd2084864;

  logic [1:0]   beat_index;
  logic [175:0] positive_operands;
  logic [191:0] negative_operands;
  logic [10:0]  positive_tree_sum;
  logic [10:0]  positive_tree_carry;
  logic [11:0]  negative_tree_sum;
  logic [11:0]  negative_tree_carry;
  logic         beat_sum_valid;
  logic         beat_sum_first;
  logic [10:0]  positive_beat_sum;
  logic [10:0]  positive_beat_carry;
  logic [11:0]  negative_beat_sum;
  logic [11:0]  negative_beat_carry;
  logic [12:0]  positive_total;
  logic [13:0]  negative_total;
  logic [15:0]  margin;
  // verilator lint_off UNUSEDSIGNAL
  logic [22:0]  offset_difference;
  // verilator lint_on UNUSEDSIGNAL

  // Beat count
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_index <= 2'd0;
    end else if (beat_valid) begin
      beat_index <= beat_last ? 2'd0 : beat_index + 2'd1;
    end
  end

  // Positive parts and biased negative parts of the beat
  for (genvar j = 0; j < 16; j++) begin : g_element
    assign positive_operands[11*j +: 11] = beat_data[8*j+7] ? 11'd0 : {4'd0, beat_data[8*j +: 7]};
    assign negative_operands[12*j +: 12] = beat_data[8*j+7] ? {5'd0, beat_data[8*j +: 7]} : 12'd128;
  end

  scorer_compressor_tree #(
    .WIDTH (11)
  ) u_positive_tree (
    .operands (positive_operands),
    .sum      (positive_tree_sum),
    .carry    (positive_tree_carry)
  );

  scorer_compressor_tree #(
    .WIDTH (12)
  ) u_negative_tree (
    .operands (negative_operands),
    .sum      (negative_tree_sum),
    .carry    (negative_tree_carry)
  );

  // Beat sums
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_sum_valid <= 1'b0;
    end else begin
      beat_sum_valid <= beat_valid & ~beat_last;
    end
  end

  always_ff @(posedge clock) begin
    beat_sum_first      <= beat_index == 2'd0;
    positive_beat_sum   <= positive_tree_sum;
    positive_beat_carry <= positive_tree_carry;
    negative_beat_sum   <= negative_tree_sum;
    negative_beat_carry <= negative_tree_carry;
  end

  // Query totals
  always_ff @(posedge clock) begin
    if (beat_sum_valid) begin
      positive_total <= (beat_sum_first ? 13'd0 : positive_total) + 13'(positive_beat_sum) + 13'(positive_beat_carry);
      negative_total <= (beat_sum_first ? 14'd0 : negative_total) + 14'(negative_beat_sum) + 14'(negative_beat_carry);
    end
  end

  // Margin and skip enable, latched at pass start
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      margin      <= attn_pkg::DEFAULT_MARGIN;
      skip_enable <= attn_pkg::DEFAULT_SKIP_ENABLE;
    end else if (beat_valid && beat_last) begin
      margin      <= cfg_margin;
      skip_enable <= cfg_skip_enable;
    end
  end

  // Bound offsets, settled two cycles after pass start
  always_ff @(posedge clock) begin
    offset_upper <= {6'd0, positive_total, 4'd0} - 23'(positive_total) - UPPER_BIAS;
    offset_lower <= {5'd0, negative_total, 4'd0} - 23'(negative_total) - 23'(margin) - LOWER_BIAS;
    cross_offset <= offset_difference[17:4];
  end

  assign offset_difference = offset_upper - offset_lower;

endmodule
