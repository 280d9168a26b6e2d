// ============================================================================
// scorer_scan.sv
// Pass start, scan pointer, credit rule and stage tags
// ============================================================================

module scorer_scan #(
  parameter  int LANES      = attn_pkg::SCORE_LANES,
  localparam int STEP_WIDTH = 8 - LANES
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  pass_start,
  input  logic [10:0]           length,
  input  logic [4:0]            queue_count,
  input  logic [LANES-1:0]      flag_read,
  output logic                  load_scan,
  output logic [STEP_WIDTH-1:0] scan_step,
  output logic [6:0]            last_block,
  output logic [2:0]            last_offset,
  output logic [1:0]            bank_limit,
  output logic                  stage1_valid,
  output logic [STEP_WIDTH-1:0] stage1_step,
  output logic [LANES-1:0]      stage4_take,
  output logic                  stage5_valid,
  output logic [STEP_WIDTH-1:0] stage5_step,
  output logic [LANES-1:0]      stage5_take,
  output logic                  pipeline_idle,
  output logic [7:0]            pipeline_progress
);

  logic [9:0]            length_minus_one;
  logic [STEP_WIDTH-1:0] last_step;
  logic                  scan_active;
  logic [2:0]            inflight;
  logic                  credit_ok;
  logic [LANES-1:0]      take;
  logic [5:0]            stage_valid;
  logic [STEP_WIDTH-1:0] stage_step [6];
  logic [LANES-1:0]      stage_take [2:5];

  // Window of the pass
  assign length_minus_one = 10'(length - 11'd1);
  assign bank_limit       = length_minus_one[9:8];

  always_ff @(posedge clock) begin
    if (pass_start) begin
      last_block  <= length_minus_one[9:3];
      last_offset <= length_minus_one[2:0];
    end
  end

  assign last_step = last_block[6:(LANES-1)];

  // Credit rule, counting the steps in stages 0 to 5
  always_comb begin
    inflight = 3'd0;
    for (int i = 0; i < 6; i++) begin
      inflight = inflight + 3'(stage_valid[i]);
    end
  end

  if (LANES == 2) begin : g_pair_credit
    assign credit_ok = 6'(queue_count) + 6'({inflight, 1'b0}) <= 6'd14;
  end else begin : g_block_credit
    assign credit_ok = 6'(queue_count) + 6'(inflight) <= 6'd15;
  end

  assign load_scan = scan_active & credit_ok;

  // Scan pointer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scan_active <= 1'b0;
      scan_step   <= '0;
    end else if (pass_start) begin
      scan_active <= 1'b1;
      scan_step   <= '0;
    end else if (load_scan) begin
      scan_active <= scan_step != last_step;
      scan_step   <= scan_step + 1'b1;
    end
  end

  // Blocks that take part, from the flags in stage 1
  if (LANES == 2) begin : g_pair_take
    assign take[0] = flag_read[0];
    assign take[1] = flag_read[1] & ((stage_step[1] != last_step) | last_block[0]);
  end else begin : g_block_take
    assign take = flag_read;
  end

  // Stage tags
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[4:0], load_scan};
    end
  end

  always_ff @(posedge clock) begin
    stage_step[0] <= scan_step;
    for (int i = 1; i < 6; i++) begin
      stage_step[i] <= stage_step[i-1];
    end
    stage_take[2] <= take;
    for (int i = 3; i < 6; i++) begin
      stage_take[i] <= stage_take[i-1];
    end
  end

  assign stage1_valid = stage_valid[1];
  assign stage1_step  = stage_step[1];
  assign stage4_take  = stage_take[4];
  assign stage5_valid = stage_valid[5];
  assign stage5_step  = stage_step[5];
  assign stage5_take  = stage_take[5];

  // Oldest block still in the scan, 128 when none
  always_comb begin
    pipeline_progress = 8'd128;
    if (scan_active) begin
      pipeline_progress = 8'(scan_step) * 8'(LANES);
    end
    for (int i = 0; i < 6; i++) begin
      if (stage_valid[i]) begin
        pipeline_progress = 8'(stage_step[i]) * 8'(LANES);
      end
    end
  end

  assign pipeline_idle = ~scan_active & ~|stage_valid;

endmodule
