// ============================================================================
// attn_scorer.sv
// Block scorer partition
// ============================================================================

module attn_scorer #(
  parameter  int LANES      = attn_pkg::SCORE_LANES,
  localparam int STEP_WIDTH = 8 - LANES
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         qry_valid,
  input  logic         qry_last,
  input  logic [127:0] qry_data,
  input  logic [15:0]  cfg_margin,
  input  logic         cfg_skip_enable,
  input  logic         sum_valid,
  input  logic         sum_last,
  input  logic [6:0]   sum_block,
  input  logic [127:0] sum_data,
  output logic         sum_credit,
  input  logic         blk_valid,
  input  logic [6:0]   blk_block,
  output logic [3:0]   bnk_busy,
  output logic         iss_valid,
  output logic [9:0]   iss_token,
  output logic         iss_first,
  output logic         iss_end
);

  // Input registers
  logic         reset_n;
  logic         qry_valid_q;
  logic         qry_last_q;
  logic [127:0] qry_data_q;
  logic [15:0]  cfg_margin_q;
  logic         cfg_skip_enable_q;
  logic         sum_valid_q;
  logic         sum_last_q;
  logic [6:0]   sum_block_q;
  logic [127:0] sum_data_q;
  logic         blk_valid_q;
  logic [6:0]   blk_block_q;

  // Query constants
  logic [22:0]  offset_upper;
  logic [22:0]  offset_lower;
  logic [13:0]  cross_offset;
  logic         skip_enable;

  // Scan
  logic                  pass_start;
  logic                  load_scan;
  logic [STEP_WIDTH-1:0] scan_step;
  logic [6:0]            last_block;
  logic [2:0]            last_offset;
  logic [1:0]            bank_limit;
  logic                  stage1_valid;
  logic [STEP_WIDTH-1:0] stage1_step;
  logic [LANES-1:0]      stage4_take;
  logic                  stage5_valid;
  logic [STEP_WIDTH-1:0] stage5_step;
  logic [LANES-1:0]      stage5_take;
  logic                  pipeline_idle;
  logic [7:0]            pipeline_progress;
  logic [LANES-1:0]      flag_read;

  // Summary path
  logic         load_write;
  logic [6:0]   buffer_block;
  logic [255:0] buffer_max_even;
  logic [255:0] buffer_min_even;
  logic [255:0] buffer_max_odd;
  logic [255:0] buffer_min_odd;
  logic         write_done;
  logic [6:0]   written_block;
  logic [255:0] read_max_even;
  logic [255:0] read_min_even;
  logic [255:0] read_max_odd;
  logic [255:0] read_min_odd;
  logic [LANES*256-1:0] code_max;
  logic [LANES*256-1:0] code_min;

  // Bounds and loop
  logic [LANES*18-1:0] upper_sum;
  logic [LANES*18-1:0] upper_carry;
  logic [LANES*18-1:0] lower_sum;
  logic [LANES*18-1:0] lower_carry;
  logic [LANES-1:0]    keep;
  logic [LANES*7-1:0]  keep_block;

  // Queue and issue
  logic [6:0] queue_head;
  logic       queue_not_empty;
  logic [4:0] queue_count;
  logic       pop;
  logic       current_valid;
  logic [6:0] current_block;

  // Input registers next to the pins
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      qry_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      blk_valid_q <= 1'b0;
    end else begin
      qry_valid_q <= qry_valid;
      sum_valid_q <= sum_valid;
      blk_valid_q <= blk_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    qry_last_q        <= qry_last;
    qry_data_q        <= qry_data;
    cfg_margin_q      <= cfg_margin;
    cfg_skip_enable_q <= cfg_skip_enable;
    sum_last_q        <= sum_last;
    sum_block_q       <= sum_block;
    sum_data_q        <= sum_data;
    blk_block_q       <= blk_block;
  end

  assign pass_start = qry_valid_q & qry_last_q;

  // Scan chain placeholder until scan insertion
  assign scan_out = 8'd0;

  scorer_query u_query (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .beat_valid      (qry_valid_q),
    .beat_last       (qry_last_q),
    .beat_data       (qry_data_q),
    .cfg_margin      (cfg_margin_q),
    .cfg_skip_enable (cfg_skip_enable_q),
    .offset_upper    (offset_upper),
    .offset_lower    (offset_lower),
    .cross_offset    (cross_offset),
    .skip_enable     (skip_enable)
  );

  scorer_scan #(
    .LANES (LANES)
  ) u_scan (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .pass_start        (pass_start),
    .length            (qry_data_q[26:16]),
    .queue_count       (queue_count),
    .flag_read         (flag_read),
    .load_scan         (load_scan),
    .scan_step         (scan_step),
    .last_block        (last_block),
    .last_offset       (last_offset),
    .bank_limit        (bank_limit),
    .stage1_valid      (stage1_valid),
    .stage1_step       (stage1_step),
    .stage4_take       (stage4_take),
    .stage5_valid      (stage5_valid),
    .stage5_step       (stage5_step),
    .stage5_take       (stage5_take),
    .pipeline_idle     (pipeline_idle),
    .pipeline_progress (pipeline_progress)
  );

  scorer_summary_buffer u_buffer (
    .clock         (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (sum_valid_q),
    .beat_last     (sum_last_q),
    .beat_block    (sum_block_q),
    .beat_data     (sum_data_q),
    .open_valid    (blk_valid_q),
    .open_block    (blk_block_q),
    .load_scan     (load_scan),
    .load_write    (load_write),
    .block         (buffer_block),
    .code_max_even (buffer_max_even),
    .code_min_even (buffer_min_even),
    .code_max_odd  (buffer_max_odd),
    .code_min_odd  (buffer_min_odd),
    .sum_credit    (sum_credit)
  );

  scorer_summary_memory #(
    .LANES (LANES)
  ) u_memory (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .load_scan      (load_scan),
    .scan_step      (scan_step),
    .load_write     (load_write),
    .write_block    (buffer_block),
    .write_max_even (buffer_max_even),
    .write_min_even (buffer_min_even),
    .write_max_odd  (buffer_max_odd),
    .write_min_odd  (buffer_min_odd),
    .write_done     (write_done),
    .written_block  (written_block),
    .read_max_even  (read_max_even),
    .read_min_even  (read_min_even),
    .read_max_odd   (read_max_odd),
    .read_min_odd   (read_min_odd)
  );

  scorer_summary_read #(
    .LANES (LANES)
  ) u_read (
    .clock         (core_clk),
    .scan_en       (scan_en),
    .read_valid    (stage1_valid),
    .read_odd      (stage1_step[0]),
    .read_max_even (read_max_even),
    .read_min_even (read_min_even),
    .read_max_odd  (read_max_odd),
    .read_min_odd  (read_min_odd),
    .code_max      (code_max),
    .code_min      (code_min)
  );

  // One bound tree per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    scorer_bound_tree u_bound (
      .clock       (core_clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .beat_valid  (qry_valid_q),
      .beat_last   (qry_last_q),
      .beat_data   (qry_data_q),
      .code_max    (code_max[256*lane +: 256]),
      .code_min    (code_min[256*lane +: 256]),
      .upper_sum   (upper_sum[18*lane +: 18]),
      .upper_carry (upper_carry[18*lane +: 18]),
      .lower_sum   (lower_sum[18*lane +: 18]),
      .lower_carry (lower_carry[18*lane +: 18])
    );

    assign keep_block[7*lane +: 7] = 7'(stage5_step) * 7'(LANES) + 7'(lane);
  end

  scorer_threshold #(
    .LANES (LANES)
  ) u_threshold (
    .clock        (core_clk),
    .reset_n      (reset_n),
    .pass_start   (pass_start),
    .skip_enable  (skip_enable),
    .offset_upper (offset_upper),
    .offset_lower (offset_lower),
    .cross_offset (cross_offset),
    .stage4_take  (stage4_take),
    .upper_sum    (upper_sum),
    .upper_carry  (upper_carry),
    .lower_sum    (lower_sum),
    .lower_carry  (lower_carry),
    .stage5_valid (stage5_valid),
    .stage5_take  (stage5_take),
    .keep         (keep)
  );

  scorer_queue #(
    .LANES (LANES)
  ) u_queue (
    .clock      (core_clk),
    .reset_n    (reset_n),
    .push       (keep),
    .push_block (keep_block),
    .pop        (pop),
    .head       (queue_head),
    .not_empty  (queue_not_empty),
    .count      (queue_count)
  );

  scorer_issue u_issue (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .pass_start      (pass_start),
    .last_block      (last_block),
    .last_offset     (last_offset),
    .queue_head      (queue_head),
    .queue_not_empty (queue_not_empty),
    .pipeline_idle   (pipeline_idle),
    .pop             (pop),
    .current_valid   (current_valid),
    .current_block   (current_block),
    .iss_valid       (iss_valid),
    .iss_token       (iss_token),
    .iss_first       (iss_first),
    .iss_end         (iss_end)
  );

  scorer_block_flags #(
    .LANES (LANES)
  ) u_flags (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .write_done        (write_done),
    .written_block     (written_block),
    .open_valid        (blk_valid_q),
    .open_block        (blk_block_q),
    .read_step         (stage1_step),
    .flag_read         (flag_read),
    .pass_start        (pass_start),
    .bank_limit        (bank_limit),
    .current_valid     (current_valid),
    .current_block     (current_block),
    .queue_not_empty   (queue_not_empty),
    .queue_head        (queue_head),
    .pipeline_progress (pipeline_progress),
    .bnk_busy          (bnk_busy)
  );

endmodule
