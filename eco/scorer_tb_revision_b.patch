diff --git a/tb/attn_scorer_tb.sv b/tb/attn_scorer_tb.sv
index c53bbe6..455e95d 100644
--- a/tb/attn_scorer_tb.sv
+++ b/tb/attn_scorer_tb.sv
@@ -177,6 +177,7 @@ module attn_scorer_tb;
   int  expected_blocks [$];
   int  expected_tokens [$];
   int  issued_tokens [$];
+  int  issued_cycles [$];
   int  first_flags [$];
   bit  bank_hold [4];
   bit  bank_seen_busy [4];
@@ -190,6 +191,18 @@ module attn_scorer_tb;
   int         spread_max;
   bit         config_noise;
 
+  // Newest blocks that a test gives the next query, drawn while negative
+  int newest_next;
+  int second_next;
+  int beat4_cycle;
+  int plain_blocks [$];
+  bit keep_changed;
+  int keep_passes;
+
+  // Query bus as the top's sender leaves it, beat 1 and then beat 0
+  logic [127:0] bus_beat [5];
+  int           bus_next;
+
   int    cycle;
   int    mismatches;
   int    passes;
@@ -384,6 +397,7 @@ module attn_scorer_tb;
     end
     if (iss_valid === 1'b1) begin
       issued_tokens.push_back(int'(iss_token));
+      issued_cycles.push_back(cycle);
       first_flags.push_back(int'(iss_first));
     end
     if (iss_end === 1'b1) begin
@@ -408,6 +422,10 @@ module attn_scorer_tb;
     sum_valid = 1'b0;
     sum_last  = 1'b0;
     blk_valid = 1'b0;
+    if (bus_next >= 0) begin
+      qry_data = bus_beat[bus_next];
+      bus_next = 0;
+    end
     if (rst_n) begin
       release_pending();
       drive_summary();
@@ -481,8 +499,20 @@ module attn_scorer_tb;
     int blocks;
     if (wait_first) wait_settled();
     traffic_pause = 1;
-    newest_pair(length);
+    if (newest_next >= 0) begin
+      blocks             = block_count(length);
+      pass_newest        = newest_next;
+      pass_second_newest = second_next;
+      newest_inside     += int'(pass_newest < blocks) + int'(pass_second_newest < blocks);
+      newest_outside    += int'(pass_newest >= blocks) + int'(pass_second_newest >= blocks);
+    end else begin
+      newest_pair(length);
+    end
     pass_survivors(query, keys, reference_valid, length, pass_newest, pass_second_newest, margin, skip, expected_blocks);
+    revision = REVISION_A;
+    pass_survivors(query, keys, reference_valid, length, pass_newest, pass_second_newest, margin, skip, plain_blocks);
+    revision = REVISION_B;
+    keep_changed = plain_blocks != expected_blocks;
     expected_tokens.delete();
     /* verilator unroll_disable */
     foreach (expected_blocks[i]) begin
@@ -513,7 +543,10 @@ module attn_scorer_tb;
         qry_data[33:27]   = 7'(pass_newest);
         qry_data[40:34]   = 7'(pass_second_newest);
       end
+      bus_beat[beat] = qry_data;
     end
+    bus_next    = 1;
+    beat4_cycle = cycle;
     blocks = block_count(length);
     /* verilator unroll_disable */
     for (int k = 0; k < BANKS; k++) begin
@@ -521,6 +554,7 @@ module attn_scorer_tb;
       bank_seen_busy[k] = 0;
     end
     issued_tokens.delete();
+    issued_cycles.delete();
     first_flags.delete();
     pass_length   = length;
     pass_running  = 1;
@@ -565,6 +599,7 @@ module attn_scorer_tb;
                          passes, model.pass_survivor_list, expected_blocks));
     end
     tokens_checked += issued_tokens.size();
+    if (keep_changed) keep_passes++;
     passes++;
   endtask
 
@@ -1011,6 +1046,8 @@ module attn_scorer_tb;
     if (chance(20)) length += random_range(0, 64);
     if (length > TOKENS) length = TOKENS;
     config_noise = 1;
+    newest_next  = (target + 1 + int'(next_word(newest_state) % 127)) % 128;
+    second_next  = (target + 1 + int'(next_word(newest_state) % 127)) % 128;
     /* verilator unroll_disable */
     foreach (margins[i]) begin
       launch_pass(length, 16'(margins[i]), 1'b1, 1);
@@ -1020,6 +1057,8 @@ module attn_scorer_tb;
       edge_passes++;
     end
     config_noise = 0;
+    newest_next  = -1;
+    second_next  = -1;
 
     // Bits that decided the edge, the edge block only when its lower bound
     // is the only largest one
@@ -1054,6 +1093,288 @@ module attn_scorer_tb;
     if (bits != 2048) bench_fail($sformatf("only %0d of 2048 code bit values decided an edge", bits));
   endtask
 
+  // ==========================================================================
+  // Keep rule
+  // ==========================================================================
+
+  localparam int OUTSIDE = 127;
+
+  // Codes that put a block at the top or the bottom of the query's range, so
+  // that a top block's lower bound lies above a bottom block's upper bound
+  task automatic level_codes(int block, bit top);
+    /* verilator unroll_disable */
+    for (int d = 0; d < DIMS; d++) begin
+      code_high[block][d] = ((query[d] >= 0) == top) ? 7 : -8;
+      code_low[block][d]  = code_high[block][d];
+    end
+  endtask
+
+  // Level 1 puts the block at the top, 0 at the bottom, 2 at random codes
+  task automatic load_level(int block, int level);
+    if (level == 2) random_codes(block, random_range(0, 3));
+    else level_codes(block, level == 1);
+    write_codes(block);
+    tick();
+    open_packet(block, 1, 0, KEYS_GIVEN);
+  endtask
+
+  task automatic drop_block(int block);
+    tick();
+    open_packet(block, 0, 0, KEYS_GIVEN);
+  endtask
+
+  task automatic drop_all();
+    wait_settled();
+    /* verilator unroll_disable */
+    foreach (reference_valid[b]) begin
+      if (reference_valid[b]) drop_block(b);
+    end
+    wait_settled();
+  endtask
+
+  // One pass with the given newest blocks. Effect 1 means that the keep rule
+  // must change the survivors, 0 that it must not, -1 either.
+  task automatic keep_pass(int length, int newest, int second, logic [15:0] margin, bit skip, int effect);
+    string verdict;
+    newest_next = newest;
+    second_next = second;
+    launch_pass(length, margin, skip, 1);
+    newest_next = -1;
+    second_next = -1;
+    verdict = keep_changed ? "changed" : "did not change";
+    if (effect >= 0 && keep_changed != (effect == 1))
+      bench_fail($sformatf("length %0d, N1 %0d, N2 %0d: the keep rule %s the survivors %p", length, newest, second,
+                           verdict, expected_blocks));
+    finish_pass();
+  endtask
+
+  function automatic bit survived(int block);
+    return block inside {expected_blocks};
+  endfunction
+
+  task automatic expect_survivors(int blocks [$], bit survives);
+    /* verilator unroll_disable */
+    foreach (blocks[i]) begin
+      if (survived(blocks[i]) != survives)
+        bench_fail($sformatf("block %0d %s, survivors %p", blocks[i], survives ? "skipped" : "survived", expected_blocks));
+    end
+  endtask
+
+  // Kept blocks below the threshold in lane A, lane B and both. Block 2 at
+  // the top raises the threshold above every bottom block's upper bound.
+  task automatic test_keep_bounds();
+    int levels [32];
+    traffic_percent = 0;
+    drop_all();
+    make_query(0);
+    /* verilator unroll_disable */
+    foreach (levels[b]) levels[b] = 0;
+    levels[0]  = 2;
+    levels[2]  = 1;
+    levels[14] = 1;
+    levels[17] = 1;
+    levels[20] = 2;
+    levels[21] = 2;
+    /* verilator unroll_disable */
+    foreach (levels[b]) load_level(b, levels[b]);
+    wait_settled();
+
+    // Lane A, lane B, both, in either order
+    keep_pass(256, 6, OUTSIDE, 16'd0, 1'b1, 1);
+    expect_survivors('{6}, 1);
+    expect_survivors('{7}, 0);
+    keep_pass(256, 7, OUTSIDE, 16'd0, 1'b1, 1);
+    expect_survivors('{7}, 1);
+    expect_survivors('{6}, 0);
+    keep_pass(256, OUTSIDE, 9, 16'd0, 1'b1, 1);
+    expect_survivors('{9}, 1);
+    keep_pass(256, 10, 11, 16'd0, 1'b1, 1);
+    expect_survivors('{10, 11}, 1);
+    keep_pass(256, 11, 10, 16'd300, 1'b1, 1);
+    expect_survivors('{10, 11}, 1);
+
+    // Lane B kept behind a top block in lane A, and lane A kept ahead of one
+    keep_pass(256, 15, 16, 16'd0, 1'b1, 1);
+    expect_survivors('{14, 15, 16, 17}, 1);
+    keep_pass(256, 16, OUTSIDE, 16'd0, 1'b1, 1);
+    expect_survivors('{16}, 1);
+
+    // Kept blocks that survive on their bounds
+    keep_pass(256, 2, 14, 16'd0, 1'b1, 0);
+    keep_pass(256, 14, 17, 16'd0, 1'b1, 0);
+
+    // Random codes around the kept blocks
+    /* verilator unroll_disable */
+    for (int i = 0; i < 40; i++) begin
+      int newest;
+      int second;
+      newest = random_range(0, 31);
+      second = chance(80) ? random_range(0, 31) : random_range(0, 127);
+      if (chance(30)) begin
+        load_level(newest, random_range(0, 2));
+        load_level(random_range(3, 31), random_range(0, 2));
+        wait_settled();
+      end
+      keep_pass(8 * random_range(1, 32) - random_range(0, 7), newest, second, random_margin(), chance(85), -1);
+    end
+  endtask
+
+  // Wrapped and reloaded windows, and query elements whose bits 40:27 name
+  // other blocks in beats 0 to 3
+  task automatic test_keep_window();
+    int named [$];
+    traffic_percent = 0;
+    make_query(0);
+    /* verilator unroll_disable */
+    for (int beat = 0; beat < 4; beat++) begin
+      logic [13:0] numbers;
+      numbers = {7'(101 + 2 * beat), 7'(100 + 2 * beat)};
+      query[16 * beat + 3][7:3] = numbers[4:0];
+      query[16 * beat + 4]      = numbers[12:5];
+      query[16 * beat + 5][0]   = numbers[13];
+      named.push_back(100 + 2 * beat);
+      named.push_back(101 + 2 * beat);
+    end
+    /* verilator unroll_disable */
+    for (int b = 0; b < BLOCKS; b++) load_level(b, (b == 5) ? 1 : (b % 10 == 8) ? 2 : 0);
+    wait_settled();
+
+    // Wrapped window, the newest tokens in blocks 40 and 41
+    keep_pass(1024, 41, 40, 16'd0, 1'b1, 1);
+    expect_survivors('{40, 41}, 1);
+    expect_survivors('{126, 127}, 0);
+    expect_survivors(named, 0);
+    keep_pass(1024, 40, 41, 16'd2000, 1'b1, 1);
+    expect_survivors('{40, 41}, 1);
+
+    // Full window reloaded out of order
+    keep_pass(1024, 12, 90, 16'd0, 1'b1, 1);
+    expect_survivors('{12, 90}, 1);
+    expect_survivors('{11, 13, 89, 91}, 0);
+    expect_survivors(named, 0);
+
+    // Numbers at 0, equal to each other, or outside the window
+    keep_pass(1024, 0, 0, 16'd0, 1'b1, 0);
+    keep_pass(1024, 0, 77, 16'd0, 1'b1, 1);
+    expect_survivors('{77}, 1);
+    keep_pass(1024, 63, 63, 16'd0, 1'b1, 1);
+    expect_survivors('{62, 64}, 0);
+    keep_pass(104, 13, OUTSIDE, 16'd0, 1'b1, 0);
+    keep_pass(100, 13, 12, 16'd0, 1'b1, 1);
+    expect_survivors('{12}, 1);
+    expect_survivors('{13}, 0);
+    keep_pass(97, 12, 13, 16'd0, 1'b1, 1);
+    expect_survivors('{13}, 0);
+    keep_pass(96, 12, 40, 16'd0, 1'b1, 0);
+    keep_pass(96, 11, 10, 16'd0, 1'b1, 1);
+
+    // Windows of one, two and three blocks, lengths not multiples of 8
+    load_level(1, 0);
+    load_level(2, 0);
+    load_level(0, 1);
+    wait_settled();
+    keep_pass(1, 0, OUTSIDE, 16'd0, 1'b1, 0);
+    keep_pass(5, 0, 1, 16'd0, 1'b1, 0);
+    keep_pass(8, 0, 127, 16'd0, 1'b1, 0);
+    keep_pass(9, 1, 0, 16'd0, 1'b1, 1);
+    keep_pass(13, 1, 0, 16'd0, 1'b1, 1);
+    expect_survivors('{0, 1}, 1);
+    keep_pass(16, 0, 1, 16'd0, 1'b1, 1);
+    keep_pass(16, 2, 3, 16'd0, 1'b1, 0);
+    keep_pass(17, 2, 1, 16'd0, 1'b1, 1);
+    expect_survivors('{0, 1, 2}, 1);
+    keep_pass(23, 2, OUTSIDE, 16'd0, 1'b1, 1);
+    expect_survivors('{1}, 0);
+    keep_pass(24, 1, 1, 16'd0, 1'b1, 1);
+    expect_survivors('{2}, 0);
+
+    // Invalid kept blocks, block 0 among them
+    drop_block(0);
+    drop_block(41);
+    wait_settled();
+    keep_pass(1024, 41, 40, 16'd0, 1'b1, 1);
+    expect_survivors('{0, 41}, 0);
+    expect_survivors('{40}, 1);
+    keep_pass(17, 2, 1, 16'd0, 1'b1, 0);
+    expect_survivors('{0}, 0);
+    keep_pass(1, 0, OUTSIDE, 16'd0, 1'b1, 0);
+    keep_pass(8, 0, 0, 16'd0, 1'b0, 0);
+
+    // Skipping disabled
+    keep_pass(1024, 12, 90, 16'd0, 1'b0, 0);
+    keep_pass(777, 41, 40, 16'd500, 1'b0, 0);
+  endtask
+
+  // Every block surviving while the queue waits on the issue stage, with two
+  // bottom blocks that survive by the keep rule alone
+  task automatic test_keep_full();
+    int pairs [$] = '{41, 40, 12, 90, 127, 126, 0, 1, 64, 64};
+    traffic_percent = 0;
+    load_blocks(100, KEYS_SAME);
+    make_query(0);
+    /* verilator unroll_disable */
+    for (int i = 0; i < pairs.size(); i += 2) begin
+      load_level(pairs[i], 0);
+      load_level(pairs[i + 1], 0);
+      wait_settled();
+      keep_pass(1024, pairs[i], pairs[i + 1], 16'd0, 1'b1, (pairs[i] == 0) ? 0 : 1);
+      expect_survivors('{pairs[i], pairs[i + 1]}, 1);
+      if (model.queue_peak != QUEUE_DEPTH)
+        mismatch($sformatf("queue peaked at %0d entries, full queue expected", model.queue_peak));
+      keep_pass(1024, pairs[i], pairs[i + 1], 16'd0, 1'b0, 0);
+      if (model.queue_peak != QUEUE_DEPTH)
+        mismatch($sformatf("queue peaked at %0d entries, full queue expected", model.queue_peak));
+      load_blocks(100, KEYS_SAME);
+    end
+  endtask
+
+  // A kept block issues in the same cycle as a block that survives on its
+  // bound. With the issue stage idle, the first token of a block in pair p
+  // is on iss_* 11 + p cycles after query beat 4 was on the port.
+  function automatic int token_latency(int block);
+    /* verilator unroll_disable */
+    foreach (issued_tokens[i]) begin
+      if (issued_tokens[i] == BLOCK_TOKENS * block) return issued_cycles[i] - beat4_cycle;
+    end
+    return -1;
+  endfunction
+
+  task automatic test_keep_latency();
+    int blocks [$] = '{40, 41, 33, 64, 127};
+    traffic_percent = 0;
+    drop_all();
+    make_query(0);
+    load_level(1, 1);
+    wait_settled();
+    /* verilator unroll_disable */
+    foreach (blocks[i]) begin
+      int kept_latency;
+      int bound_latency;
+      load_level(blocks[i], 0);
+      wait_settled();
+      keep_pass(1024, blocks[i], OUTSIDE, 16'd0, 1'b1, 1);
+      kept_latency = token_latency(blocks[i]);
+      load_level(blocks[i], 1);
+      wait_settled();
+      keep_pass(1024, OUTSIDE, OUTSIDE - 1, 16'd0, 1'b1, 0);
+      bound_latency = token_latency(blocks[i]);
+      $display("attn_scorer_tb: block %0d issued %0d cycles after beat 4 when kept, %0d on its bound",
+               blocks[i], kept_latency, bound_latency);
+      if (kept_latency != 11 + blocks[i] / 2 || bound_latency != kept_latency)
+        bench_fail($sformatf("block %0d issued after %0d cycles kept and %0d on its bound, %0d expected",
+                             blocks[i], kept_latency, bound_latency, 11 + blocks[i] / 2));
+      drop_block(blocks[i]);
+      wait_settled();
+    end
+  endtask
+
+  task automatic test_keep();
+    test_keep_bounds();
+    test_keep_window();
+    test_keep_full();
+    test_keep_latency();
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1092,6 +1413,11 @@ module attn_scorer_tb;
     hot_percent       = 0;
     spread_max        = 16;
     config_noise      = 0;
+    newest_next       = -1;
+    second_next       = -1;
+    bus_next          = -1;
+    keep_passes       = 0;
+    revision          = REVISION_B;
     scan_en           = 1'b0;
     scan_in           = '0;
     qry_valid         = 1'b0;
@@ -1120,6 +1446,7 @@ module attn_scorer_tb;
       "cancel":  test_cancel();
       "reset":   test_reset(12);
       "edge":    test_edge(200);
+      "keep":    test_keep();
       default:   bench_fail($sformatf("unknown test %s", test_name));
     endcase
     wait_settled();
@@ -1132,6 +1459,7 @@ module attn_scorer_tb;
              model.cancels_complete, model.cancels_writing);
     $display("attn_scorer_tb: %0d resets during a pass, %0d during a summary transfer", resets_in_pass, resets_in_transfer);
     $display("attn_scorer_tb: newest block numbers, %0d inside the window, %0d outside", newest_inside, newest_outside);
+    $display("attn_scorer_tb: revision B, %0d passes changed by the keep rule", keep_passes);
     if (mismatches != 0 || model.protocol_errors != 0) begin
       bench_fail($sformatf("%0d mismatches, %0d model errors", mismatches, model.protocol_errors));
     end
