// ============================================================================
// attn_scorer_tb.sv
// Self-checking testbench of the block scorer
// ============================================================================

module attn_scorer_tb;

  import attn_pkg::*;
  import attn_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLE_LIMIT = 400000;
  localparam int PASS_LIMIT  = 20000;
  localparam int MISMATCH_LIMIT = 10;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real  period_ns;
  logic core_clk;

  initial begin
    period_ns = 1.071;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         qry_valid;
  logic         qry_last;
  logic [127:0] qry_data;
  logic [15:0]  cfg_margin;
  logic         cfg_skip_enable;
  logic         sum_valid;
  logic         sum_last;
  logic [6:0]   sum_block;
  logic [127:0] sum_data;
  logic         sum_credit;
  logic         blk_valid;
  logic [6:0]   blk_block;
  logic [3:0]   bnk_busy;
  logic         iss_valid;
  logic [9:0]   iss_token;
  logic         iss_first;
  logic         iss_end;

  logic         model_sum_credit;
  logic [3:0]   model_bnk_busy;
  logic         model_iss_valid;
  logic [9:0]   model_iss_token;
  logic         model_iss_first;
  logic         model_iss_end;

  attn_scorer dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .qry_valid       (qry_valid),
    .qry_last        (qry_last),
    .qry_data        (qry_data),
    .cfg_margin      (cfg_margin),
    .cfg_skip_enable (cfg_skip_enable),
    .sum_valid       (sum_valid),
    .sum_last        (sum_last),
    .sum_block       (sum_block),
    .sum_data        (sum_data),
    .sum_credit      (sum_credit),
    .blk_valid       (blk_valid),
    .blk_block       (blk_block),
    .bnk_busy        (bnk_busy),
    .iss_valid       (iss_valid),
    .iss_token       (iss_token),
    .iss_first       (iss_first),
    .iss_end         (iss_end)
  );

  attn_scorer_model model (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .qry_valid       (qry_valid),
    .qry_last        (qry_last),
    .qry_data        (qry_data),
    .cfg_margin      (cfg_margin),
    .cfg_skip_enable (cfg_skip_enable),
    .sum_valid       (sum_valid),
    .sum_last        (sum_last),
    .sum_block       (sum_block),
    .sum_data        (sum_data),
    .sum_credit      (model_sum_credit),
    .blk_valid       (blk_valid),
    .blk_block       (blk_block),
    .bnk_busy        (model_bnk_busy),
    .iss_valid       (model_iss_valid),
    .iss_token       (model_iss_token),
    .iss_first       (model_iss_first),
    .iss_end         (model_iss_end)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The newest block numbers come from a stream of their own, so that they
  // do not move a test's other random values
  longint unsigned random_state;
  longint unsigned newest_state;

  function automatic int unsigned next_word(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0];
  endfunction

  function automatic int unsigned random_word();
    return next_word(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic int clamp_int8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {KEYS_RANDOM, KEYS_SAME, KEYS_HOT, KEYS_GIVEN} key_style_t;

  typedef struct {
    int           block;
    logic [127:0] beats [4];
    int           due;
    bit           cancelled;
  } summary_item_t;

  logic signed [7:0] keys [1024][64];
  bit                reference_valid [128];
  logic signed [7:0] query [64];
  int                direction [64];

  summary_item_t pending [$];
  summary_item_t send_queue [$];
  summary_item_t in_flight;
  bit            flight_active;
  int            flight_beat;
  bit            credit_held;

  bit  pass_running;
  bit  pass_done;
  int  pass_length;
  int  pass_newest;
  int  pass_second_newest;
  int  newest_inside;
  int  newest_outside;
  int  expected_blocks [$];
  int  expected_tokens [$];
  int  issued_tokens [$];
  int  first_flags [$];
  bit  bank_hold [4];
  bit  bank_seen_busy [4];

  int         traffic_percent;
  int         malformed_percent;
  int         gap_percent;
  bit         traffic_pause;
  key_style_t traffic_style;
  int         hot_percent;
  int         spread_max;
  bit         config_noise;

  int    cycle;
  int    mismatches;
  int    passes;
  int    tokens_checked;
  int    resets_in_pass;
  bit    token_since_reset;
  int    resets_in_transfer;
  bit    checking;
  string test_name;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic bench_fail(string message);
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $fatal(1, "attn_scorer_tb failed");
  endtask

  task automatic mismatch(string message);
    mismatches++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (mismatches >= MISMATCH_LIMIT) bench_fail($sformatf("%0d mismatches", mismatches));
  endtask

  // ==========================================================================
  // Keys, summaries and query
  // ==========================================================================

  task automatic make_keys(int block, key_style_t style);
    int offset;
    int spread;
    int hot;
    if (style == KEYS_GIVEN) return;
    offset = random_range(-90, 90);
    spread = random_range(0, spread_max);
    hot    = (style == KEYS_HOT) && chance(hot_percent);
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      int center;
      center = clamp_int8(offset + random_range(-60, 60));
      if (hot) center = direction[d] * random_range(90, 120);
      /* verilator unroll_disable */
      for (int t = 0; t < BLOCK_TOKENS; t++) begin
        int token;
        token = BLOCK_TOKENS * block + t;
        if (style == KEYS_SAME) keys[token][d] = 8'((d * 37 + t * 11) % 256 - 128);
        else keys[token][d] = 8'(clamp_int8(center + random_range(-spread, spread)));
      end
    end
  endtask

  function automatic summary_item_t summary_of(int block);
    summary_item_t item;
    logic [3:0] cmax [64];
    logic [3:0] cmin [64];
    block_summary(keys, block, cmax, cmin);
    item.block     = block;
    item.due       = 0;
    item.cancelled = 0;
    /* verilator unroll_disable */
    for (int beat = 0; beat < 4; beat++) item.beats[beat] = summary_beat(cmax, cmin, beat);
    return item;
  endfunction

  task automatic make_query(bit aligned);
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      if (aligned) query[d] = 8'(direction[d] * random_range(0, 127));
      else query[d] = 8'(random_range(-128, 127));
    end
  endtask

  function automatic logic [15:0] random_margin();
    int pick;
    pick = random_range(0, 9);
    if (pick < 2) return 16'd0;
    if (pick < 5) return 16'(random_range(0, 1000));
    if (pick < 8) return 16'(random_range(0, 20000));
    return 16'(random_range(0, 65535));
  endfunction

  // ==========================================================================
  // Refill side, as the top drives it
  // ==========================================================================

  function automatic bit bank_open(int bank);
    return !bank_hold[bank] && !bnk_busy[bank];
  endfunction

  // Packet open: clears the block and cancels every older summary of it
  task automatic open_packet(int block, bit with_summary, int delay, key_style_t style);
    summary_item_t item;
    blk_valid = 1'b1;
    blk_block = 7'(block);
    reference_valid[block] = 0;
    /* verilator unroll_disable */
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].block == block) pending.delete(i);
    end
    /* verilator unroll_disable */
    for (int i = send_queue.size() - 1; i >= 0; i--) begin
      if (send_queue[i].block == block) send_queue.delete(i);
    end
    if (flight_active && in_flight.block == block) in_flight.cancelled = 1;
    make_keys(block, style);
    if (with_summary) begin
      item     = summary_of(block);
      item.due = cycle + delay;
      pending.push_back(item);
    end
  endtask

  task automatic release_pending();
    while (pending.size() > 0 && pending[0].due <= cycle) begin
      send_queue.push_back(pending.pop_front());
    end
  endtask

  task automatic drive_summary();
    if (!flight_active && credit_held && send_queue.size() > 0) begin
      in_flight     = send_queue.pop_front();
      flight_active = 1;
      flight_beat   = 0;
      credit_held   = 0;
    end
    if (flight_active && flight_beat < 4) begin
      if (flight_beat > 0 && chance(gap_percent)) return;
      sum_valid   = 1'b1;
      sum_last    = (flight_beat == 3);
      sum_block   = 7'(in_flight.block);
      sum_data    = in_flight.beats[flight_beat];
      flight_beat++;
    end
  endtask

  task automatic background_traffic();
    int block;
    if (traffic_pause || traffic_percent == 0 || blk_valid) return;
    if (!chance(traffic_percent)) return;
    block = random_range(0, BLOCKS - 1);
    if (!bank_open(block / BLOCKS_PER_BANK)) return;
    open_packet(block, !chance(malformed_percent), random_range(1, 40), traffic_style);
  endtask

  // ==========================================================================
  // Per-cycle compare and observation
  // ==========================================================================

  // iss_token holds its last value while iss_valid is low, and is compared
  // in every cycle once a token has been issued since reset
  task automatic compare_outputs();
    if (!checking) return;
    if (!rst_n) token_since_reset = 0;
    if (iss_valid !== model_iss_valid)
      mismatch($sformatf("iss_valid dut %b model %b", iss_valid, model_iss_valid));
    if ((model_iss_valid || token_since_reset) && iss_token !== model_iss_token)
      mismatch($sformatf("iss_token dut %0d model %0d", iss_token, model_iss_token));
    if (model_iss_valid) token_since_reset = 1;
    if (iss_first !== model_iss_first)
      mismatch($sformatf("iss_first dut %b model %b", iss_first, model_iss_first));
    if (iss_end !== model_iss_end)
      mismatch($sformatf("iss_end dut %b model %b", iss_end, model_iss_end));
    if (bnk_busy !== model_bnk_busy)
      mismatch($sformatf("bnk_busy dut %b model %b", bnk_busy, model_bnk_busy));
    if (sum_credit !== model_sum_credit)
      mismatch($sformatf("sum_credit dut %b model %b", sum_credit, model_sum_credit));
    // scan_out is left unchecked. Once scan is inserted it carries each
    // chain's last flop, which the functional model cannot know, and the
    // scan shift simulation checks the chains themselves.
    if (model.queue.size() > QUEUE_DEPTH)
      mismatch($sformatf("queue holds %0d entries", model.queue.size()));
  endtask

  // Outputs in the cycle after rst_n falls still show the last cycle
  // before reset, and the top ignores them, so the bench does too.
  task automatic observe();
    if (!rst_n) return;
    if (sum_credit === 1'b1) begin
      if (!flight_active || flight_beat < 4) begin
        mismatch("sum_credit without a summary in the scorer");
      end else begin
        if (!in_flight.cancelled) reference_valid[in_flight.block] = 1;
        flight_active = 0;
        credit_held   = 1;
      end
    end
    /* verilator unroll_disable */
    for (int k = 0; k < BANKS; k++) begin
      if (bnk_busy[k] === 1'b1) bank_seen_busy[k] = 1;
      else if (bank_seen_busy[k]) bank_hold[k] = 0;
    end
    if (iss_valid === 1'b1) begin
      issued_tokens.push_back(int'(iss_token));
      first_flags.push_back(int'(iss_first));
    end
    if (iss_end === 1'b1) begin
      if (!pass_running) mismatch("iss_end without a pass");
      pass_running = 0;
      pass_done    = 1;
    end
  endtask

  // Per-cycle work at the falling edge: check cycle n, then drive cycle n.
  // Scenario code resumes after it through the event. The refill side stays
  // idle in a cycle that follows one with rst_n low.
  event cycle_done;

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) bench_fail("watchdog, cycle limit reached");
    compare_outputs();
    observe();
    qry_valid = 1'b0;
    qry_last  = 1'b0;
    sum_valid = 1'b0;
    sum_last  = 1'b0;
    blk_valid = 1'b0;
    if (rst_n) begin
      release_pending();
      drive_summary();
      background_traffic();
    end
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================

  function automatic bit settled();
    return pending.size() == 0 && send_queue.size() == 0 && !flight_active && credit_held
           && !pass_running && bnk_busy == 4'h0;
  endfunction

  task automatic wait_settled();
    int guard;
    guard = 0;
    traffic_pause = 1;
    while (!settled()) begin
      tick();
      guard++;
      if (guard > PASS_LIMIT) bench_fail("watchdog, bench never settled");
    end
  endtask

  // Newest blocks as in a window that has not wrapped, both in the window,
  // both outside it, or one of each
  function automatic void newest_pair(int length);
    int unsigned word;
    int blocks;
    int outside;
    int inside_pick;
    int outside_pick;
    word         = next_word(newest_state);
    blocks       = block_count(length);
    outside      = BLOCKS - blocks;
    inside_pick  = int'(word[10:4]) % blocks;
    outside_pick = (outside > 0) ? blocks + int'(word[17:11]) % outside : int'(word[17:11]);
    case (word[1:0])
      2'd0: begin
        pass_newest        = blocks - 1;
        pass_second_newest = (blocks - 2) & 127;
      end
      2'd1: begin
        pass_newest        = inside_pick;
        pass_second_newest = int'(word[24:18]) % blocks;
      end
      2'd2: begin
        pass_newest        = (outside > 0) ? blocks + int'(word[24:18]) % outside : int'(word[24:18]);
        pass_second_newest = outside_pick;
      end
      default: begin
        pass_newest        = word[2] ? inside_pick : outside_pick;
        pass_second_newest = word[2] ? outside_pick : inside_pick;
      end
    endcase
    newest_inside  += int'(pass_newest < blocks) + int'(pass_second_newest < blocks);
    newest_outside += int'(pass_newest >= blocks) + int'(pass_second_newest >= blocks);
  endfunction

  // Drives the five query beats from this cycle on. With wait_first the
  // pass starts only when no summary is pending, as the top does.
  task automatic launch_pass(int length, logic [15:0] margin, bit skip, bit wait_first);
    int blocks;
    if (wait_first) wait_settled();
    traffic_pause = 1;
    newest_pair(length);
    pass_survivors(query, keys, reference_valid, length, pass_newest, pass_second_newest, margin, skip, expected_blocks);
    expected_tokens.delete();
    /* verilator unroll_disable */
    foreach (expected_blocks[i]) begin
      /* verilator unroll_disable */
      for (int t = 0; t < BLOCK_TOKENS; t++) begin
        if (BLOCK_TOKENS * expected_blocks[i] + t < length) expected_tokens.push_back(BLOCK_TOKENS * expected_blocks[i] + t);
      end
    end
    cfg_margin      = margin;
    cfg_skip_enable = skip;
    /* verilator unroll_disable */
    for (int beat = 0; beat < 5; beat++) begin
      if (beat > 0) tick();
      qry_valid = 1'b1;
      qry_last  = (beat == 4);
      // The configuration need only be static from beat 4, so random values
      // on the earlier beats show a capture in the wrong cycle
      if (config_noise) begin
        cfg_margin      = (beat < 4) ? 16'(random_word()) : margin;
        cfg_skip_enable = (beat < 4) ? random_word() % 2 : skip;
      end
      /* verilator unroll_disable */
      for (int j = 0; j < 16; j++) qry_data[8 * j +: 8] = (beat < 4) ? query[16 * beat + j] : 8'(random_word());
      if (beat == 4) begin
        qry_data[15:0]    = 16'(random_word());
        qry_data[26:16]   = 11'(length);
        qry_data[127:27]  = {4{random_word()}};
        qry_data[33:27]   = 7'(pass_newest);
        qry_data[40:34]   = 7'(pass_second_newest);
      end
    end
    blocks = block_count(length);
    /* verilator unroll_disable */
    for (int k = 0; k < BANKS; k++) begin
      bank_hold[k]      = (k < (blocks + BLOCKS_PER_BANK - 1) / BLOCKS_PER_BANK);
      bank_seen_busy[k] = 0;
    end
    issued_tokens.delete();
    first_flags.delete();
    pass_length   = length;
    pass_running  = 1;
    pass_done     = 0;
    model.queue_peak = 0;
    traffic_pause = 0;
  endtask

  task automatic finish_pass();
    int guard;
    guard = 0;
    while (!pass_done) begin
      tick();
      guard++;
      if (guard > PASS_LIMIT) bench_fail("watchdog, no iss_end");
    end
    cfg_margin      = 16'(random_word());
    cfg_skip_enable = random_word() % 2;
    if (issued_tokens.size() != expected_tokens.size()) begin
      mismatch($sformatf("pass %0d length %0d: %0d tokens issued, %0d expected",
                         passes, pass_length, issued_tokens.size(), expected_tokens.size()));
    end else begin
      /* verilator unroll_disable */
      foreach (expected_tokens[i]) begin
        if (issued_tokens[i] != expected_tokens[i]) begin
          mismatch($sformatf("pass %0d: token %0d issued as %0d, expected %0d",
                             passes, i, issued_tokens[i], expected_tokens[i]));
          break;
        end
        if (first_flags[i] != (i == 0)) begin
          mismatch($sformatf("pass %0d: iss_first %0d on token %0d", passes, first_flags[i], i));
          break;
        end
      end
    end
    if (model.newest != pass_newest || model.second_newest != pass_second_newest) begin
      mismatch($sformatf("pass %0d: cycle model newest blocks %0d and %0d, driven %0d and %0d",
                         passes, model.newest, model.second_newest, pass_newest, pass_second_newest));
    end
    if (model.pass_survivor_list != expected_blocks) begin
      mismatch($sformatf("pass %0d: cycle model survivors %p, reference %p",
                         passes, model.pass_survivor_list, expected_blocks));
    end
    tokens_checked += issued_tokens.size();
    passes++;
  endtask

  task automatic run_one_pass(int length, logic [15:0] margin, bit skip);
    launch_pass(length, margin, skip, 1);
    finish_pass();
  endtask

  // ==========================================================================
  // Reset and loading
  // ==========================================================================

  task automatic clear_bench_state();
    /* verilator unroll_disable */
    foreach (reference_valid[b]) reference_valid[b] = 0;
    pending.delete();
    send_queue.delete();
    flight_active = 0;
    credit_held   = 1;
    pass_running  = 0;
    pass_done     = 1;
    /* verilator unroll_disable */
    foreach (bank_hold[k]) bank_hold[k] = 0;
    /* verilator unroll_disable */
    foreach (bank_seen_busy[k]) bank_seen_busy[k] = 0;
  endtask

  // Holds rst_n low from this cycle for the given cycles, inputs idle
  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    if (pass_running) resets_in_pass++;
    if (flight_active) resets_in_transfer++;
    clear_bench_state();
    repeat (cycles) tick();
    rst_n = 1'b1;
  endtask

  task automatic load_blocks(int valid_percent, key_style_t style);
    /* verilator unroll_disable */
    for (int b = 0; b < BLOCKS; b++) begin
      tick();
      if (chance(valid_percent)) open_packet(b, 1, random_range(1, 4), style);
      else if (chance(30)) open_packet(b, 0, 0, style);
    end
    wait_settled();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  function automatic int random_length();
    int pick;
    pick = random_range(0, 9);
    case (pick)
      0:       return 1;
      1:       return 8;
      2:       return 9;
      3:       return 1024;
      default: return random_range(1, 1024);
    endcase
  endfunction

  task automatic test_random(int pass_total);
    traffic_style     = KEYS_HOT;
    hot_percent       = 12;
    malformed_percent = 15;
    gap_percent       = 20;
    load_blocks(85, KEYS_HOT);
    /* verilator unroll_disable */
    for (int p = 0; p < pass_total; p++) begin
      spread_max      = random_range(0, 40);
      hot_percent     = random_range(0, 30);
      traffic_percent = random_range(0, 25);
      make_query(chance(70));
      launch_pass(random_length(), random_margin(), chance(75), 1);
      finish_pass();
      if (chance(20)) begin
        traffic_percent = 0;
        load_blocks(random_range(20, 100), chance(50) ? KEYS_HOT : KEYS_RANDOM);
      end
    end
  endtask

  task automatic test_lengths();
    int lengths [$] = '{1, 8, 9, 1024, 2, 7, 15, 16, 17, 24, 25, 31, 33, 63, 64, 65,
                        255, 256, 257, 511, 512, 513, 767, 768, 769, 1000, 1023};
    spread_max  = 8;
    hot_percent = 10;
    load_blocks(90, KEYS_HOT);
    /* verilator unroll_disable */
    foreach (lengths[i]) begin
      make_query(1);
      run_one_pass(lengths[i], random_margin(), 1'b1);
      make_query(0);
      run_one_pass(lengths[i], random_margin(), 1'b0);
    end
  endtask

  task automatic test_invalid();
    spread_max = 16;
    make_query(0);
    run_one_pass(1024, 16'd0, 1'b1);
    run_one_pass(1024, 16'd0, 1'b0);
    run_one_pass(1, 16'd0, 1'b0);
    run_one_pass(9, 16'd100, 1'b1);

    // Only block 0 valid
    tick();
    open_packet(0, 1, 3, KEYS_RANDOM);
    run_one_pass(1024, 16'd0, 1'b1);
    run_one_pass(1024, 16'd65535, 1'b0);
    run_one_pass(1, 16'd0, 1'b1);
    run_one_pass(5, 16'd0, 1'b0);

    // Only block 127 valid
    tick();
    open_packet(0, 0, 0, KEYS_RANDOM);
    tick();
    open_packet(127, 1, 3, KEYS_RANDOM);
    run_one_pass(1024, 16'd0, 1'b1);
    run_one_pass(1020, 16'd0, 1'b0);
    run_one_pass(1016, 16'd0, 1'b0);
  endtask

  task automatic test_full();
    load_blocks(100, KEYS_SAME);
    make_query(0);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      run_one_pass(1024, (i < 2) ? 16'd0 : random_margin(), i[0]);
      if (model.queue_peak != QUEUE_DEPTH)
        mismatch($sformatf("queue peaked at %0d entries, full queue expected", model.queue_peak));
    end
    run_one_pass(1023, 16'd0, 1'b1);
    run_one_pass(257, 16'd0, 1'b0);
  endtask

  // Summaries and packet opens during passes, into banks outside the window
  // or already finished, so the scan keeps priority over the buffer
  task automatic test_race();
    int lengths [$] = '{512, 768, 256, 1024, 600, 1024, 96, 1024};
    spread_max        = 4;
    hot_percent       = 6;
    traffic_style     = KEYS_HOT;
    malformed_percent = 10;
    gap_percent       = 0;
    load_blocks(95, KEYS_HOT);
    /* verilator unroll_disable */
    foreach (lengths[i]) begin
      traffic_percent = (i % 2 == 0) ? 60 : 30;
      gap_percent     = (i % 3 == 0) ? 30 : 0;
      make_query(1);
      launch_pass(lengths[i], random_margin(), 1'b1, 1);
      finish_pass();
    end
    traffic_percent = 0;
    make_query(1);
    run_one_pass(1024, 16'd0, 1'b1);
    run_one_pass(1024, 16'd0, 1'b0);
  endtask

  // A packet open of block 100 at each offset from the first beat of its
  // pending summary, idle and during a scan
  task automatic test_cancel();
    int target;
    spread_max        = 8;
    hot_percent       = 10;
    gap_percent       = 0;
    traffic_percent   = 0;
    load_blocks(100, KEYS_HOT);
    target = 100;
    /* verilator unroll_disable */
    for (int during_scan = 0; during_scan < 2; during_scan++) begin
      /* verilator unroll_disable */
      for (int offset = 0; offset < 14; offset++) begin
        /* verilator unroll_disable */
        for (int renewed = 0; renewed < 2; renewed++) begin
          make_query(1);
          wait_settled();
          if (during_scan) begin
            launch_pass(768, 16'd0, 1'b1, 0);
            traffic_pause = 1;
          end
          open_packet(target, 1, 1, KEYS_HOT);
          while (!(flight_active && in_flight.block == target)) tick();
          repeat (offset) tick();
          open_packet(target, renewed, random_range(1, 6), KEYS_HOT);
          if (during_scan) finish_pass();
          if (offset % 3 == 0) begin
            tick();
            open_packet(target + 1, 1, 0, KEYS_HOT);
          end
          run_one_pass(1024, 16'd0, 1'b0);
        end
      end
    end
  endtask

  task automatic test_reset(int rounds);
    spread_max        = 16;
    hot_percent       = 10;
    traffic_style     = KEYS_HOT;
    malformed_percent = 10;
    gap_percent       = 10;
    /* verilator unroll_disable */
    for (int r = 0; r < rounds; r++) begin
      summary_item_t item;
      int spare;
      traffic_percent = 0;
      load_blocks(90, KEYS_HOT);
      make_query(1);
      traffic_percent = 40;
      launch_pass(chance(50) ? 1024 : 512, random_margin(), chance(50), 1);
      repeat (random_range(0, 150)) tick();
      traffic_percent = 0;
      apply_reset(random_range(2, 4));

      // Access in the first cycle the scorer is out of reset
      spare = random_range(64, 127);
      item  = summary_of(spare);
      send_queue.push_back(item);
      tick();
      open_packet(random_range(64, 127), 0, 0, KEYS_HOT);
      make_query(1);
      launch_pass(random_range(1, 512), random_margin(), chance(50), 0);
      finish_pass();
      run_one_pass(1024, 16'd0, 1'b0);
      load_blocks(60, KEYS_HOT);
      make_query(chance(50));
      run_one_pass(random_length(), random_margin(), chance(50));
    end
  endtask

  // ==========================================================================
  // Threshold edges
  // ==========================================================================

  // Codes of the edge test, written into the keys before each packet
  int code_high [128][64];
  int code_low  [128][64];

  // Code bit values that decided an edge, by lane, macro (0 cmax, 1 cmin),
  // dimension, bit and value
  bit edge_seen [2][2][64][4][2];
  int edge_sets;
  int edge_passes;

  task automatic random_codes(int block, int spread);
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      int center;
      center = random_range(-8, 7);
      code_low[block][d]  = center - random_range(0, spread);
      code_high[block][d] = center + random_range(0, spread);
      if (code_low[block][d] < -8) code_low[block][d] = -8;
      if (code_high[block][d] > 7) code_high[block][d] = 7;
    end
  endtask

  task automatic copy_codes(int from, int to);
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      code_high[to][d] = code_high[from][d];
      code_low[to][d]  = code_low[from][d];
    end
  endtask

  // Token 0 carries the high code and the other tokens the low code
  task automatic write_codes(int block);
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      /* verilator unroll_disable */
      for (int t = 0; t < BLOCK_TOKENS; t++) begin
        int code;
        code = (t == 0) ? code_high[block][d] : code_low[block][d];
        keys[BLOCK_TOKENS * block + t][d] = 8'(16 * code + random_range(0, 15));
      end
    end
  endtask

  function automatic int code_upper(int block);
    int sum;
    sum = 0;
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      if (query[d] >= 0) sum += int'(query[d]) * (16 * code_high[block][d] + 15);
      else sum += int'(query[d]) * 16 * code_low[block][d];
    end
    return sum;
  endfunction

  function automatic int code_lower(int block);
    int sum;
    sum = 0;
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      if (query[d] >= 0) sum += int'(query[d]) * 16 * code_low[block][d];
      else sum += int'(query[d]) * (16 * code_high[block][d] + 15);
    end
    return sum;
  endfunction

  // Moves one code by one step and pushes the other code of the dimension
  // along where the order would break. Returns 0 at the end of the range.
  function automatic bit nudge_code(int block, int d, bit high, int step);
    int value;
    value = (high ? code_high[block][d] : code_low[block][d]) + step;
    if (value < -8 || value > 7) return 0;
    if (high) begin
      code_high[block][d] = value;
      if (code_low[block][d] > value) code_low[block][d] = value;
    end else begin
      code_low[block][d] = value;
      if (code_high[block][d] < value) code_high[block][d] = value;
    end
    return 1;
  endfunction

  // Narrows or widens the two blocks, one code step at a time, until
  // LB of block low_block less UB of block high_block is a margin from 1 to
  // 65535
  function automatic bit fit_margin(int low_block, int high_block);
    /* verilator unroll_disable */
    for (int i = 0; i < 20000; i++) begin
      int gap;
      int d;
      bit positive;
      gap = code_lower(low_block) - code_upper(high_block);
      if (gap >= 1 && gap <= 65535) return 1;
      d = random_range(0, DIMS - 1);
      if (query[d] == 0) continue;
      positive = query[d] > 0;
      if (chance(50)) void'(nudge_code(low_block, d, !positive, ((gap < 1) == positive) ? 1 : -1));
      else void'(nudge_code(high_block, d, positive, ((gap < 1) == positive) ? -1 : 1));
    end
    return 0;
  endfunction

  task automatic make_edge_query();
    make_query(0);
    if (chance(30)) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        int pick;
        pick = random_range(0, 4);
        query[random_range(0, DIMS - 1)] = (pick == 0) ? 8'sd0 : (pick == 1) ? -8'sd128 : (pick == 2) ? 8'sd127 :
                                           (pick == 3) ? -8'sd1 : 8'sd1;
      end
    end
  endtask

  task automatic mark_edge_bits(int block, bit upper);
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      int macro;
      int code;
      if (query[d] == 0) continue;
      macro = ((query[d] > 0) == upper) ? 0 : 1;
      code  = (macro == 0) ? code_high[block][d] : code_low[block][d];
      /* verilator unroll_disable */
      for (int j = 0; j < 4; j++) edge_seen[block % 2][macro][d][j][(code >> j) & 1] = 1;
    end
  endtask

  function automatic int edge_bits_seen();
    int count;
    count = 0;
    /* verilator unroll_disable */
    foreach (edge_seen[lane, macro, d, j, v]) count += int'(edge_seen[lane][macro][d][j][v]);
    return count;
  endfunction

  // Random summaries around one decision. The target's upper bound equals
  // the edge block's lower bound less the margin at margin base, so an
  // error of any size in either bound changes the pass at base - 1 or at
  // base. The twin of the edge block has a near-equal lower bound.
  task automatic edge_set();
    int target;
    int edge_block;
    int twin;
    int other;
    int after;
    int last;
    int length;
    int lower_max;
    int base;
    int blocks [$];
    int margins [$];

    target     = random_range(1, BLOCKS - 1);
    edge_block = (target % 2 == 1 && chance(35)) ? target - 1 : random_range(0, target - 1);
    make_edge_query();
    random_codes(edge_block, random_range(0, 3));
    random_codes(target, random_range(0, 3));
    if (!fit_margin(edge_block, target)) return;
    blocks = '{edge_block, target};
    lower_max = code_lower(edge_block);

    // Partner of the edge block with a near-equal lower bound
    twin = edge_block ^ 1;
    if (twin < target && chance(40)) begin
      int d;
      copy_codes(edge_block, twin);
      d = random_range(0, DIMS - 1);
      if (chance(70)) void'(nudge_code(twin, d, query[d] < 0, chance(50) ? 1 : -1));
      if (code_lower(twin) - code_upper(target) <= 65535) begin
        blocks.push_back(twin);
        if (code_lower(twin) > lower_max) lower_max = code_lower(twin);
      end
    end

    // Earlier block with a lower bound below the edge
    other = random_range(0, target - 1);
    if (chance(30) && other != edge_block && other != twin) begin
      random_codes(other, random_range(1, 4));
      if (code_lower(other) < lower_max) blocks.push_back(other);
    end

    // Later block, decided at random
    after = target + random_range(1, 6);
    last  = target;
    if (after < BLOCKS && chance(50)) begin
      random_codes(after, random_range(0, 3));
      blocks.push_back(after);
      last = after;
    end

    // Load the summaries
    wait_settled();
    /* verilator unroll_disable */
    foreach (blocks[i]) begin
      write_codes(blocks[i]);
      tick();
      open_packet(blocks[i], 1, random_range(0, 3), KEYS_GIVEN);
    end
    wait_settled();

    // Margins around the edge
    base = lower_max - code_upper(target);
    margins = chance(50) ? '{base - 1, base} : '{base, base - 1};
    if (base < 65535 && chance(40)) margins.push_back(base + 1);
    length = BLOCK_TOKENS * last + random_range(1, BLOCK_TOKENS);
    if (chance(20)) length += random_range(0, 64);
    if (length > TOKENS) length = TOKENS;
    config_noise = 1;
    /* verilator unroll_disable */
    foreach (margins[i]) begin
      launch_pass(length, 16'(margins[i]), 1'b1, 1);
      if ((target inside {expected_blocks}) != (margins[i] >= base))
        bench_fail($sformatf("edge set %0d: block %0d not on its edge at margin %0d", edge_sets, target, margins[i]));
      finish_pass();
      edge_passes++;
    end
    config_noise = 0;

    // Bits that decided the edge, the edge block only when its lower bound
    // is the only largest one
    mark_edge_bits(target, 1);
    if (code_lower(edge_block) == lower_max && !(twin inside {blocks} && code_lower(twin) == lower_max))
      mark_edge_bits(edge_block, 0);
    if (twin inside {blocks} && code_lower(twin) == lower_max && code_lower(edge_block) != lower_max)
      mark_edge_bits(twin, 0);
    edge_sets++;

    // Drop the set
    wait_settled();
    /* verilator unroll_disable */
    foreach (blocks[i]) begin
      tick();
      open_packet(blocks[i], 0, 0, KEYS_GIVEN);
    end
  endtask

  task automatic test_edge(int set_total);
    int bits;
    traffic_percent = 0;
    edge_sets       = 0;
    edge_passes     = 0;
    /* verilator unroll_disable */
    foreach (edge_seen[lane, macro, d, j, v]) edge_seen[lane][macro][d][j][v] = 0;
    /* verilator unroll_disable */
    while (edge_sets < set_total) edge_set();
    bits = edge_bits_seen();
    $display("attn_scorer_tb: %0d edge sets, %0d edge passes, %0d of 2048 code bit values decided an edge",
             edge_sets, edge_passes, bits);
    if (bits != 2048) bench_fail($sformatf("only %0d of 2048 code bit values decided an edge", bits));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    newest_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    repeat (4) void'(random_word());
    repeat (4) void'(next_word(newest_state));

    /* verilator unroll_disable */
    foreach (direction[d]) direction[d] = random_word() % 2 ? 1 : -1;
    /* verilator unroll_disable */
    foreach (keys[t, d]) keys[t][d] = '0;
    make_query(0);
    cycle             = 0;
    mismatches        = 0;
    passes            = 0;
    tokens_checked    = 0;
    resets_in_pass    = 0;
    token_since_reset = 0;
    resets_in_transfer = 0;
    newest_inside     = 0;
    newest_outside    = 0;
    checking          = 0;
    traffic_percent   = 0;
    malformed_percent = 0;
    gap_percent       = 0;
    traffic_pause     = 0;
    traffic_style     = KEYS_RANDOM;
    hot_percent       = 0;
    spread_max        = 16;
    config_noise      = 0;
    scan_en           = 1'b0;
    scan_in           = '0;
    qry_valid         = 1'b0;
    qry_last          = 1'b0;
    qry_data          = '0;
    cfg_margin        = '0;
    cfg_skip_enable   = 1'b0;
    sum_valid         = 1'b0;
    sum_last          = 1'b0;
    sum_block         = '0;
    sum_data          = '0;
    blk_valid         = 1'b0;
    blk_block         = '0;
    rst_n             = 1'b0;

    apply_reset(4);
    checking = 1;
    tick();

    case (test_name)
      "random":  test_random(30);
      "lengths": test_lengths();
      "invalid": test_invalid();
      "full":    test_full();
      "race":    test_race();
      "cancel":  test_cancel();
      "reset":   test_reset(12);
      "edge":    test_edge(200);
      default:   bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_settled();
    repeat (20) tick();

    $display("attn_scorer_tb: test %s seed %0d lanes %0d, %0d passes, %0d tokens, %0d cycles, peak queue %0d",
             test_name, seed, SCORE_LANES, passes, tokens_checked, cycle, model.queue_peak);
    $display("attn_scorer_tb: %0d credit stalls, %0d summary writes held by the scan, cancels %0d first beat, %0d filling, %0d complete, %0d in write",
             model.credit_stalls, model.write_waits, model.cancels_first_beat, model.cancels_filling,
             model.cancels_complete, model.cancels_writing);
    $display("attn_scorer_tb: %0d resets during a pass, %0d during a summary transfer", resets_in_pass, resets_in_transfer);
    $display("attn_scorer_tb: newest block numbers, %0d inside the window, %0d outside", newest_inside, newest_outside);
    if (mismatches != 0 || model.protocol_errors != 0) begin
      bench_fail($sformatf("%0d mismatches, %0d model errors", mismatches, model.protocol_errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
