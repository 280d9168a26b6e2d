// ============================================================================
// attn_scorer_model.sv
// Cycle model of the block scorer's ports
// ============================================================================

// All state changes at the rising edge in one task, so testbenches sample
// the outputs away from that edge.
module attn_scorer_model
  import attn_pkg::*;
  import attn_model_pkg::*;
#(
  parameter int LANES = SCORE_LANES
) (
  input  logic         core_clk,
  input  logic         rst_n,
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

  typedef enum int {STAGE_EMPTY, STAGE_SCAN, STAGE_WRITE} stage_kind_t;
  typedef enum int {BUFFER_EMPTY, BUFFER_FILLING, BUFFER_COMPLETE, BUFFER_WRITING} buffer_state_t;

  typedef struct {
    stage_kind_t kind;
    int          step;
    int          upper [2];
    int          lower [2];
    bit          valid [2];
  } stage_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // Input registers
  logic         in_rst_n;
  logic         in_qry_valid;
  logic         in_qry_last;
  logic [127:0] in_qry_data;
  logic [15:0]  in_cfg_margin;
  logic         in_cfg_skip_enable;
  logic         in_sum_valid;
  logic         in_sum_last;
  logic [6:0]   in_sum_block;
  logic [127:0] in_sum_data;
  logic         in_blk_valid;
  logic [6:0]   in_blk_block;

  // Query and pass
  logic signed [7:0] query [64];
  int          query_beat;
  bit          pass_active;
  int          length;
  int          newest;
  int          second_newest;
  int          blocks;
  int          steps;
  logic [15:0] margin;
  bit          skip_enable;

  // Scan, loop and queue
  bit          scan_active;
  int          scan_pointer;
  int          threshold;
  stage_t      stages [BOUND_STAGES];
  int          queue [$];

  // Issue stage
  bit          current_valid;
  int          current_block;
  int          current_token;
  bit          first_pending;

  // Bank busy
  int          done_cycles [BANKS];

  // Summaries and valid flags
  bit          block_valid [BLOCKS];
  logic [3:0]  summary_max [BLOCKS][DIMS];
  logic [3:0]  summary_min [BLOCKS][DIMS];

  // Summary buffer
  buffer_state_t buffer_state;
  int            buffer_block;
  int            buffer_beats;
  bit            buffer_cancelled;
  logic [127:0]  buffer_data [4];

  // Observation for testbenches
  int          queue_peak;
  int          pass_count;
  int          pass_survivor_list [$];
  int          protocol_errors;
  int          write_waits;
  int          credit_stalls;
  int          cancels_filling;
  int          cancels_first_beat;
  int          cancels_complete;
  int          cancels_writing;

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic reset_state();
    query_beat       = 0;
    pass_active      = 0;
    scan_active      = 0;
    scan_pointer     = 0;
    threshold        = THRESHOLD_START;
    /* verilator unroll_disable */
    foreach (stages[i]) stages[i].kind = STAGE_EMPTY;
    queue.delete();
    current_valid    = 0;
    current_block    = 0;
    current_token    = 0;
    first_pending    = 0;
    /* verilator unroll_disable */
    foreach (done_cycles[k]) done_cycles[k] = 0;
    /* verilator unroll_disable */
    foreach (block_valid[b]) block_valid[b] = 0;
    buffer_state     = BUFFER_EMPTY;
    buffer_cancelled = 0;
    buffer_beats     = 0;
    iss_valid        = 0;
    iss_token        = '0;
    iss_first        = 0;
    iss_end          = 0;
    sum_credit       = 0;
    bnk_busy         = '0;
  endtask

  initial begin
    reset_state();
    queue_peak      = 0;
    pass_count      = 0;
    protocol_errors = 0;
    write_waits        = 0;
    credit_stalls      = 0;
    cancels_filling    = 0;
    cancels_first_beat = 0;
    cancels_complete   = 0;
    cancels_writing    = 0;
    in_rst_n        = 0;
  end

  // ==========================================================================
  // One clock edge
  // ==========================================================================

  task automatic step();
    int          count;
    int          inflight;
    int          free_entries;
    bit          scan_load;
    int          progress;
    int          oldest;
    logic [3:0]  next_busy;
    bit          emit;
    int          emit_token;
    bit          end_marker;
    bit          pop;
    int          pushes [$];
    bit          credit;
    bit          write_load;
    bit          cancel_hit;
    stage_t      next_stages [BOUND_STAGES];
    buffer_state_t buffer_start;

    count        = queue.size();
    inflight     = 0;
    oldest       = -1;
    /* verilator unroll_disable */
    foreach (stages[i]) begin
      if (stages[i].kind == STAGE_SCAN) begin
        inflight++;
        oldest = i;
      end
    end
    free_entries = QUEUE_DEPTH - count;
    credit       = 0;
    buffer_start = buffer_state;

    // Credit rule
    if (LANES == 2) scan_load = scan_active && (free_entries >= 2 * inflight + 2);
    else            scan_load = scan_active && (free_entries >= inflight + 1);

    if (scan_active && !scan_load) credit_stalls++;
    if (buffer_start == BUFFER_COMPLETE && scan_load) write_waits++;

    // Progress and bank busy
    if (current_valid)        progress = current_block;
    else if (count > 0)       progress = queue[0];
    else if (oldest >= 0)     progress = LANES * stages[oldest].step;
    else if (scan_active)     progress = LANES * scan_pointer;
    else                      progress = BLOCKS;
    next_busy = bnk_busy;
    /* verilator unroll_disable */
    for (int k = 0; k < BANKS; k++) begin
      if (bnk_busy[k]) begin
        if (progress >= BLOCKS_PER_BANK * (k + 1)) begin
          done_cycles[k]++;
          if (done_cycles[k] >= BANK_DRAIN) next_busy[k] = 1'b0;
        end else begin
          done_cycles[k] = 0;
        end
      end
    end

    // Issue stage
    emit       = 0;
    emit_token = 0;
    end_marker = 0;
    pop        = 0;
    if (current_valid) begin
      int last_token;
      emit       = 1;
      emit_token = BLOCK_TOKENS * current_block + current_token;
      last_token = (current_block == blocks - 1) ? (length - 1) % BLOCK_TOKENS : BLOCK_TOKENS - 1;
      if (current_token == last_token) begin
        if (count > 0) begin
          pop           = 1;
          current_block = queue[0];
          current_token = 0;
        end else begin
          current_valid = 0;
        end
      end else begin
        current_token++;
      end
    end else if (count > 0) begin
      pop           = 1;
      current_valid = 1;
      current_block = queue[0];
      current_token = 0;
    end else if (!scan_active && inflight == 0 && pass_active) begin
      end_marker  = 1;
      pass_active = 0;
    end

    // Loop stage
    if (stages[BOUND_STAGES - 1].kind == STAGE_SCAN) begin
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        int block;
        bit takes_part;
        block      = LANES * stages[BOUND_STAGES - 1].step + i;
        takes_part = stages[BOUND_STAGES - 1].valid[i] && (block < blocks);
        if (threshold_step(takes_part, stages[BOUND_STAGES - 1].upper[i], stages[BOUND_STAGES - 1].lower[i],
                           margin, skip_enable, threshold)) begin
          pushes.push_back(block);
        end
      end
    end

    // Queue
    if (pop) void'(queue.pop_front());
    /* verilator unroll_disable */
    foreach (pushes[i]) begin
      queue.push_back(pushes[i]);
      pass_survivor_list.push_back(pushes[i]);
    end
    if (queue.size() > queue_peak) queue_peak = queue.size();
    if (queue.size() > QUEUE_DEPTH) begin
      $error("scorer model: queue holds %0d entries", queue.size());
      protocol_errors++;
    end

    // Summary write in stage 0
    if (stages[0].kind == STAGE_WRITE) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 32; j++) begin
        summary_max[stages[0].step][j]      = buffer_data[0][4 * j +: 4];
        summary_max[stages[0].step][32 + j] = buffer_data[1][4 * j +: 4];
        summary_min[stages[0].step][j]      = buffer_data[2][4 * j +: 4];
        summary_min[stages[0].step][32 + j] = buffer_data[3][4 * j +: 4];
      end
      block_valid[stages[0].step] = 1;
      buffer_state = BUFFER_EMPTY;
      credit       = 1;
    end

    // Packet open clears the flag and cancels a buffered summary
    cancel_hit = 0;
    if (in_blk_valid) begin
      block_valid[in_blk_block] = 0;
      if (stages[0].kind == STAGE_WRITE && stages[0].step == int'(in_blk_block)) cancels_writing++;
      if (buffer_state == BUFFER_COMPLETE && buffer_block == int'(in_blk_block)) begin
        buffer_state = BUFFER_EMPTY;
        credit       = 1;
        cancel_hit   = 1;
        cancels_complete++;
      end else if (buffer_state == BUFFER_FILLING && buffer_block == int'(in_blk_block)) begin
        buffer_cancelled = 1;
        cancels_filling++;
      end
    end

    // Summary beat
    if (in_sum_valid) begin
      if (buffer_start == BUFFER_EMPTY) begin
        buffer_state     = BUFFER_FILLING;
        buffer_block     = int'(in_sum_block);
        buffer_beats     = 0;
        buffer_cancelled = in_blk_valid && (in_blk_block == in_sum_block);
        if (buffer_cancelled) cancels_first_beat++;
      end
      if (buffer_state == BUFFER_FILLING) begin
        buffer_data[buffer_beats % 4] = in_sum_data;
        buffer_beats++;
        if (in_sum_last) begin
          if (buffer_cancelled) begin
            buffer_state = BUFFER_EMPTY;
            credit       = 1;
          end else begin
            buffer_state = BUFFER_COMPLETE;
          end
        end
      end else begin
        $error("scorer model: summary beat without buffer credit");
        protocol_errors++;
      end
    end

    // Pipeline advance, bounds read in stage 0, flags taken in stage 1
    next_stages[0].kind = STAGE_EMPTY;
    /* verilator unroll_disable */
    for (int i = 1; i < BOUND_STAGES; i++) begin
      next_stages[i] = stages[i - 1];
      if (stages[i - 1].kind != STAGE_SCAN) next_stages[i].kind = STAGE_EMPTY;
    end
    if (stages[0].kind == STAGE_SCAN) begin
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        int block;
        logic [3:0] cmax [64];
        logic [3:0] cmin [64];
        block = LANES * stages[0].step + i;
        /* verilator unroll_disable */
        foreach (cmax[d]) begin
          cmax[d] = summary_max[block][d];
          cmin[d] = summary_min[block][d];
        end
        block_bounds(query, cmax, cmin, next_stages[1].upper[i], next_stages[1].lower[i]);
      end
    end
    if (stages[1].kind == STAGE_SCAN) begin
      /* verilator unroll_disable */
      for (int i = 0; i < LANES; i++) begin
        next_stages[2].valid[i] = block_valid_before[LANES * stages[1].step + i];
      end
    end

    // Stage 0 load, scan first
    write_load = 0;
    if (scan_load) begin
      next_stages[0].kind = STAGE_SCAN;
      next_stages[0].step = scan_pointer;
      scan_pointer++;
      if (scan_pointer == steps) scan_active = 0;
    end else if (buffer_start == BUFFER_COMPLETE && buffer_state == BUFFER_COMPLETE) begin
      write_load          = 1;
      next_stages[0].kind = STAGE_WRITE;
      next_stages[0].step = buffer_block;
      buffer_state        = BUFFER_WRITING;
    end
    stages = next_stages;

    // Query beats and pass start
    if (in_qry_valid) begin
      if (in_qry_last) begin
        length        = int'(in_qry_data[26:16]);
        newest        = int'(in_qry_data[33:27]);
        second_newest = int'(in_qry_data[40:34]);
        blocks        = block_count(length);
        steps         = (LANES == 2) ? (blocks + 1) / 2 : blocks;
        margin        = in_cfg_margin;
        skip_enable   = in_cfg_skip_enable;
        scan_active   = (steps > 0);
        scan_pointer  = 0;
        threshold     = THRESHOLD_START;
        pass_active   = 1;
        first_pending = 1;
        query_beat    = 0;
        pass_count++;
        pass_survivor_list.delete();
        /* verilator unroll_disable */
        for (int k = 0; k < BANKS; k++) begin
          if (k < (blocks + BLOCKS_PER_BANK - 1) / BLOCKS_PER_BANK) begin
            next_busy[k]   = 1'b1;
            done_cycles[k] = 0;
          end
        end
      end else begin
        /* verilator unroll_disable */
        for (int j = 0; j < 16; j++) begin
          query[16 * (query_beat % 4) + j] = in_qry_data[8 * j +: 8];
        end
        query_beat++;
      end
    end

    // Output registers
    iss_valid  = emit;
    if (emit) iss_token = 10'(emit_token);
    iss_first  = emit && first_pending;
    iss_end    = end_marker;
    sum_credit = credit;
    bnk_busy   = next_busy;
    if (emit) first_pending = 0;
  endtask

  // Valid flags as held in the current cycle, before this edge's updates
  bit block_valid_before [BLOCKS];

  always @(posedge core_clk) begin
    if (!in_rst_n) begin
      reset_state();
    end else begin
      block_valid_before = block_valid;
      step();
    end
    in_rst_n           = rst_n;
    in_qry_valid       = qry_valid;
    in_qry_last        = qry_last;
    in_qry_data        = qry_data;
    in_cfg_margin      = cfg_margin;
    in_cfg_skip_enable = cfg_skip_enable;
    in_sum_valid       = sum_valid;
    in_sum_last        = sum_last;
    in_sum_block       = sum_block;
    in_sum_data        = sum_data;
    in_blk_valid       = blk_valid;
    in_blk_block       = blk_block;
  end

endmodule
