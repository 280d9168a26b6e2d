// ============================================================================
// scorer_threshold.sv
// Final bound sums, stage 5 and the threshold loop
// ============================================================================

module scorer_threshold #(
  parameter int LANES = attn_pkg::SCORE_LANES
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                pass_start,
  input  logic                skip_enable,
  input  logic [22:0]         offset_upper,
  input  logic [22:0]         offset_lower,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0]         cross_offset,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0]    stage4_take,
  input  logic [LANES*18-1:0] upper_sum,
  input  logic [LANES*18-1:0] upper_carry,
  input  logic [LANES*18-1:0] lower_sum,
  input  logic [LANES*18-1:0] lower_carry,
  input  logic                stage5_valid,
  input  logic [LANES-1:0]    stage5_take,
  output logic [LANES-1:0]    keep
);

  localparam logic [22:0] THRESHOLD_START = 23'h400000;

  logic [22:0]      upper_bound [LANES];
  logic [22:0]      lower_bound [LANES];
  logic [22:0]      lower_max;
  logic [22:0]      stage5_upper [LANES];
  logic [22:0]      stage5_lower_max;
  logic             stage5_update;
  logic [22:0]      threshold;
  logic [LANES-1:0] upper_pass;
  logic             raise;

  // Bounds, 16 times the tree sum plus the query offset
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bound
    logic [18:0] upper_high;
    logic [18:0] lower_high;

    assign upper_high = 19'(upper_sum[18*lane +: 18]) + 19'(upper_carry[18*lane +: 18]) + offset_upper[22:4];
    assign lower_high = 19'(lower_sum[18*lane +: 18]) + 19'(lower_carry[18*lane +: 18]) + offset_lower[22:4];
    assign upper_bound[lane] = {upper_high, offset_upper[3:0]};
    assign lower_bound[lane] = {lower_high, offset_lower[3:0]};
  end

  // Stage 5
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage5_upper[lane] <= upper_bound[lane];
    end
    stage5_lower_max <= lower_max;
    stage5_update    <= |stage4_take;
  end

  // Threshold loop
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pass
    assign upper_pass[lane] = $signed(stage5_upper[lane]) >= $signed(threshold);
  end

  assign raise   = stage5_valid & stage5_update & ($signed(stage5_lower_max) > $signed(threshold));
  assign keep[0] = stage5_valid & stage5_take[0] & (~skip_enable | upper_pass[0]);

  if (LANES == 2) begin : g_pair
    // verilator lint_off UNUSEDSIGNAL
    logic [19:0] lower_order;
    logic [19:0] cross_margin;
    // verilator lint_on UNUSEDSIGNAL
    logic        cross_ok;
    logic        stage5_cross_ok;

    // Sign of L'_A - L'_B, in which the offsets cancel
    assign lower_order = 20'(lower_sum[17:0]) + 20'(lower_carry[17:0]) - 20'(lower_sum[35:18]) - 20'(lower_carry[35:18]);

    // Sign of UB_B - L'_A, divided by 16
    assign cross_margin = 20'(upper_sum[35:18]) + 20'(upper_carry[35:18]) - 20'(lower_sum[17:0]) - 20'(lower_carry[17:0]) + 20'(cross_offset);

    // Largest lower bound of the blocks that take part
    always_comb begin
      if (stage4_take[0] && (!stage4_take[1] || !lower_order[19])) begin
        lower_max = lower_bound[0];
      end else begin
        lower_max = lower_bound[1];
      end
    end

    // Block B also has to reach the lower bound of block A
    assign cross_ok = ~cross_margin[19] | ~stage4_take[0];

    always_ff @(posedge clock) begin
      stage5_cross_ok <= cross_ok;
    end

    assign keep[1] = stage5_valid & stage5_take[1] & (~skip_enable | (upper_pass[1] & stage5_cross_ok));
  end else begin : g_block
    assign lower_max = lower_bound[0];
  end

  always_ff @(posedge clock) begin
    if (!reset_n || pass_start) begin
      threshold <= THRESHOLD_START;
    end else if (raise) begin
      threshold <= stage5_lower_max;
    end
  end

endmodule
