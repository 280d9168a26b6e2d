// ============================================================================
// attn_tb.sv
// Self-checking top-level testbench of Bermejo-ATTN
// ============================================================================

module attn_tb;

  import attn_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  int   core_high_ps = 535;
  int   core_low_ps  = 536;
  int   core_period_ps = 1071;
  real  period_ns = 1.071;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    core_high_ps = core_period_ps / 2;
    core_low_ps  = core_period_ps - core_high_ps;
    #(1ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
      #(core_low_ps * 1ps);
    end
  end

  // The ring clock starts off the core clock's grid
  initial begin
    #(1370ps);
    forever begin
      ring_clk = 1'b1;
      #(5ns);
      ring_clk = 1'b0;
      #(5ns);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         query_valid   = 1'b0;
  logic         query_ready;
  logic [127:0] query_data    = '0;
  logic         query_last    = 1'b0;
  logic         refill_tvalid = 1'b0;
  logic         refill_tready;
  logic [255:0] refill_tdata  = '0;
  logic         refill_tlast  = 1'b0;
  logic [6:0]   refill_tdest  = '0;
  logic         result_valid;
  logic         result_ready  = 1'b1;
  logic [255:0] result_data;
  logic         result_last;
  logic         ring_in       = 1'b0;
  logic         ring_shift    = 1'b0;
  logic         ring_update   = 1'b0;
  logic         ring_out;
  logic         scan_en       = 1'b0;
  logic [8:0]   scan_in       = '0;
  logic [8:0]   scan_out;

  bermejo_attn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_data    (query_data),
    .query_last    (query_last),
    .refill_tvalid (refill_tvalid),
    .refill_tready (refill_tready),
    .refill_tdata  (refill_tdata),
    .refill_tlast  (refill_tlast),
    .refill_tdest  (refill_tdest),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    cycle     = 0;
  string test_name = "workload";
  // +inject=NAME bends one expectation, to show that its check can fail
  string inject    = "";
  int    seed      = 1;
  int    errors    = 0;
  int    max_errors = 1;

  function automatic void fail(string reason);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, reason);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Reset synchronizer images
  // ==========================================================================

  // The ports are forced low by each domain's synchronizer output, which
  // asserts at once and releases two edges after the reset input rises.
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync1 <= 1'b0;
      ring_sync2 <= 1'b0;
    end else begin
      ring_sync1 <= 1'b1;
      ring_sync2 <= ring_sync1;
    end
  end

  // ==========================================================================
  // Key and value state as the refill packets define it
  // ==========================================================================

  logic signed [7:0] keys   [1024][64];
  logic signed [7:0] values [1024][64];
  bit                valid  [128];

  initial begin
    for (int t = 0; t < 1024; t++) begin
      for (int d = 0; d < 64; d++) begin
        keys[t][d]   = '0;
        values[t][d] = '0;
      end
    end
    for (int b = 0; b < 128; b++) valid[b] = 1'b0;
  end

  // ==========================================================================
  // Configuration as the ring defines it
  // ==========================================================================

  logic [16:0] ring_shift_image  = '0;
  logic [16:0] ring_update_image = '0;
  bit          ring_checks_on    = 1'b0;

  // Every change of the update register, with its time
  realtime     config_time  [$];
  logic [16:0] config_value [$];

  // A pass that starts within this time of a change may see either value
  realtime     config_settle = 200ns;
  bit          strict_config = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_sync2) begin
      ring_shift_image <= '0;
      if (ring_update_image != '0 || config_value.size() == 0 || config_value[$] != '0) begin
        config_time.push_back($realtime);
        config_value.push_back('0);
      end
      ring_update_image <= '0;
    end else if (ring_shift) begin
      ring_shift_image <= {ring_shift_image[15:0], ring_in};
    end else if (ring_update) begin
      ring_update_image <= ring_shift_image;
      config_time.push_back($realtime);
      config_value.push_back(ring_shift_image);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks_on && ring_sync2) begin
      logic expected;
      expected = ring_shift_image[16] ^ (inject == "ring_out");
      if (ring_out !== expected) begin
        fail($sformatf("ring_out is %b, the ring image gives %b", ring_out, expected));
      end
    end
  end

  // ==========================================================================
  // Sources and sink
  // ==========================================================================

  // Query beats waiting to be presented
  logic [127:0] query_queue_data [$];
  bit           query_queue_last [$];
  int           query_queue_from [$];
  int           query_queue_gap  [$];
  int           query_gap_left   = 0;
  bit           query_head_new   = 1'b1;

  // Refill beats waiting to be presented
  logic [255:0] refill_queue_data [$];
  bit           refill_queue_last [$];
  logic [6:0]   refill_queue_dest [$];
  int           refill_queue_from [$];
  int           refill_queue_gap  [$];
  int           refill_gap_left   = 0;
  bit           refill_head_new   = 1'b1;

  // Result ready modes: 0 always, 1 random, 2 long low stretches
  int           ready_mode    = 0;
  int           ready_percent = 50;
  int           ready_low_left = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    bit holding;
    if (query_valid === 1'b1 && query_ready === 1'b1) begin
      void'(query_queue_data.pop_front());
      void'(query_queue_last.pop_front());
      void'(query_queue_from.pop_front());
      void'(query_queue_gap.pop_front());
      query_head_new = 1'b1;
    end
    holding = query_valid === 1'b1 && query_ready !== 1'b1;
    if (!holding) begin
      query_valid <= 1'b0;
      if (query_queue_data.size() > 0) begin
        if (query_head_new) begin
          query_gap_left = query_queue_gap[0];
          query_head_new = 1'b0;
        end
        if (query_gap_left > 0) begin
          query_gap_left--;
        end else if (cycle + 1 >= query_queue_from[0]) begin
          query_valid <= 1'b1;
          query_data  <= query_queue_data[0];
          query_last  <= query_queue_last[0];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    bit holding;
    if (refill_tvalid === 1'b1 && refill_tready === 1'b1) begin
      void'(refill_queue_data.pop_front());
      void'(refill_queue_last.pop_front());
      void'(refill_queue_dest.pop_front());
      void'(refill_queue_from.pop_front());
      void'(refill_queue_gap.pop_front());
      refill_head_new = 1'b1;
    end
    holding = refill_tvalid === 1'b1 && refill_tready !== 1'b1;
    if (!holding) begin
      refill_tvalid <= 1'b0;
      if (refill_queue_data.size() > 0) begin
        if (refill_head_new) begin
          refill_gap_left = refill_queue_gap[0];
          refill_head_new = 1'b0;
        end
        if (refill_gap_left > 0) begin
          refill_gap_left--;
        end else if (cycle + 1 >= refill_queue_from[0]) begin
          refill_tvalid <= 1'b1;
          refill_tdata  <= refill_queue_data[0];
          refill_tlast  <= refill_queue_last[0];
          refill_tdest  <= refill_queue_dest[0];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    case (ready_mode)
      0: result_ready <= 1'b1;
      1: result_ready <= ($urandom_range(99) < ready_percent);
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          result_ready <= 1'b0;
        end else if ($urandom_range(99) < 3) begin
          ready_low_left = $urandom_range(400, 20);
          result_ready <= 1'b0;
        end else begin
          result_ready <= 1'b1;
        end
      end
    endcase
  end

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  bit checks_on = 1'b0;
  int cycles_out_of_reset = 0;

  // Query framing as the loader counts it
  int           query_count   = 0;
  bit           query_discard = 1'b0;
  logic [127:0] query_beats [5];
  bit           staged        = 1'b0;
  int           staged_cycle  = 0;
  logic signed [7:0] staged_q [64];
  logic [15:0]  staged_scale  = '0;
  int           staged_length = 0;
  int           staged_newest = 0;
  int           staged_second_newest = 0;
  int           queries_staged  = 0;
  int           queries_dropped = 0;
  int           newest_unwrapped = 0;
  int           newest_inside    = 0;
  int           newest_outside   = 0;

  // Refill framing as the top counts it
  int           refill_count   = 0;
  bit           refill_discard = 1'b0;
  bit           packet_open    = 1'b0;
  int           packet_block   = 0;
  int           packet_first   = 0;
  logic [255:0] packet_beats [32];
  int           packets_good   = 0;
  int           packets_bad    = 0;
  int           first_beats [$];
  int           first_blocks [$];
  int           open_from [$];
  int           open_to   [$];
  int           start_hold_until = -1000;
  int           start_hold_from  = 0;
  int           start_hold_banks = 0;

  // Waiting query, for the starvation rule
  int           waiting_first_beats = 0;
  realtime      core_release_time = 0;

  // The running pass and its expected results
  bit           pass_open    = 1'b0;
  int           pass_number  = 0;
  int           pass_start   = 0;
  int           pass_length  = 0;
  int           pass_tokens  = 0;
  int           candidate_count = 0;
  logic [255:0] candidate_beats  [4][4];
  int           candidate_tokens [4];
  logic [16:0]  candidate_config [4];
  bit           candidate_alive  [4];
  int           result_beat  = 0;
  int           result_first = -1;
  int           last_result_done = -1000;
  int           passes_done  = 0;
  int           passes_aborted  = 0;
  int           packets_aborted = 0;
  int           queries_cut     = 0;
  int           passes_ambiguous = 0;
  int           tokens_total     = 0;
  int           window_total     = 0;
  int           zero_passes      = 0;
  int           first_query_after_reset  = -1;
  int           first_refill_after_reset = -1;

  // Per-pass records for the figures
  int           record_start [$];
  int           record_result [$];
  int           record_tokens [$];
  int           record_length [$];

  // Survivor list that the workload expects, empty when not checked
  int           expected_survivors [$];
  bit           check_survivors = 1'b0;
  int           first_beat_after_start_min = 1 << 30;

  // Previous cycle of the result link
  logic         previous_result_valid = 1'b0;
  logic         previous_result_ready = 1'b0;
  logic [255:0] previous_result_data  = '0;
  logic         previous_result_last  = 1'b0;
  logic         previous_query_ready  = 1'b0;

  // ==========================================================================
  // Model calls
  // ==========================================================================

  // Configuration values that a pass starting at time start may have applied
  function automatic void config_candidates(realtime start, output logic [16:0] found [$]);
    logic [16:0] base;
    found.delete();
    base = '0;
    foreach (config_time[i]) begin
      if (config_time[i] <= start - config_settle) base = config_value[i];
    end
    found.push_back(base);
    foreach (config_time[i]) begin
      if (config_time[i] > start - config_settle && config_time[i] <= start) begin
        bit seen;
        seen = 1'b0;
        foreach (found[j]) if (found[j] == config_value[i]) seen = 1'b1;
        if (!seen) found.push_back(config_value[i]);
      end
    end
  endfunction

  // Kinds of newest block numbers among the staged queries
  function automatic void count_newest(int length, int newest, int second_newest);
    int blocks;
    blocks = block_count(length);
    if (newest == blocks - 1 && second_newest == ((blocks - 2) & 127)) newest_unwrapped++;
    newest_inside  += int'(newest < blocks) + int'(second_newest < blocks);
    newest_outside += int'(newest >= blocks) + int'(second_newest >= blocks);
  endfunction

  function automatic string list_text(int a [$]);
    string text;
    text = "";
    foreach (a[i]) begin
      if (i > 0) text = {text, " "};
      text = {text, $sformatf("%0d", a[i])};
    end
    return {"{", text, "}"};
  endfunction

  function automatic void begin_pass(int start);
    logic [16:0] found [$];
    logic [255:0] beats [4];
    int tokens;
    config_candidates($realtime - 6 * core_period_ps * 1ps, found);
    if (found.size() > 4) found = found[0:3];
    if (strict_config && found.size() != 1) begin
      fail($sformatf("pass %0d starts within %0t of a configuration change", pass_number, config_settle));
    end
    if (inject == "strict" && strict_config) begin
      fail("injected: strict configuration check");
    end
    candidate_count = found.size();
    if (candidate_count > 1) passes_ambiguous++;
    foreach (found[i]) begin
      run_pass(staged_q, staged_scale, staged_length, staged_newest, staged_second_newest,
               keys, values, valid, found[i][15:0], found[i][16], beats, tokens);
      for (int b = 0; b < 4; b++) candidate_beats[i][b] = beats[b];
      candidate_tokens[i] = tokens;
      candidate_config[i] = found[i];
      candidate_alive[i]  = 1'b1;
    end
    if (inject == "result") candidate_beats[0][1][37] = ~candidate_beats[0][1][37];
    if (check_survivors) begin
      int survivors [$];
      pass_survivors(staged_q, keys, valid, staged_length, staged_newest, staged_second_newest,
                     found[0][15:0], found[0][16], survivors);
      if (inject == "survivors") void'(survivors.pop_back());
      if (list_text(survivors) != list_text(expected_survivors)) begin
        fail($sformatf("pass %0d has survivors %s, the workload needs %s", pass_number,
                       list_text(survivors), list_text(expected_survivors)));
      end
    end
    tokens_total += candidate_tokens[0];
    window_total += staged_length;
    if (candidate_beats[0][0] == '0 && candidate_beats[0][1] == '0 && candidate_beats[0][2] == '0 && candidate_beats[0][3] == '0) begin
      zero_passes++;
    end
    pass_open   = 1'b1;
    pass_start  = start;
    pass_length = staged_length;
    pass_tokens = candidate_tokens[0];
    result_beat = 0;
    result_first = -1;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Samples every port at the rising edge of core_clk, before the design's
  // registers change, so the values are those of the cycle that ends.
  always @(posedge core_clk) begin
    int c;
    bit in_reset;
    c = cycle;
    in_reset = !core_sync2;
    if (inject == "reset_ports" && cycles_out_of_reset < 40) in_reset = 1'b1;

    // Ports in reset
    if (checks_on && in_reset) begin
      if (query_ready !== 1'b0 || refill_tready !== 1'b0 || result_valid !== 1'b0) begin
        fail($sformatf("a port offers a transfer in reset: query_ready %b refill_tready %b result_valid %b",
                       query_ready, refill_tready, result_valid));
      end
    end

    if (!core_sync2) begin
      if (query_count != 0 || query_discard) queries_cut++;
      first_query_after_reset  = -1;
      first_refill_after_reset = -1;
      cycles_out_of_reset = 0;
      query_count    = 0;
      query_discard  = 1'b0;
      staged         = 1'b0;
      refill_count   = 0;
      refill_discard = 1'b0;
      if (packet_open) begin
        open_to[$] = c;
        packet_open = 1'b0;
        packets_aborted++;
      end
      if (pass_open) passes_aborted++;
      for (int b = 0; b < 128; b++) valid[b] = 1'b0;
      pass_open      = 1'b0;
      result_beat    = 0;
      result_first   = -1;
      waiting_first_beats = 0;
      core_release_time = $realtime;
    end else begin
      cycles_out_of_reset++;
      if (checks_on && first_query_after_reset < 0 && query_valid === 1'b1 && query_ready === 1'b1) begin
        first_query_after_reset = cycles_out_of_reset;
        if (test_name == "reset_traffic") $display("INFO first query beat taken in cycle %0d after the core reset ends", cycles_out_of_reset);
      end
      if (checks_on && first_refill_after_reset < 0 && refill_tvalid === 1'b1 && refill_tready === 1'b1) begin
        first_refill_after_reset = cycles_out_of_reset;
        if (test_name == "reset_traffic") $display("INFO first refill beat taken in cycle %0d after the core reset ends", cycles_out_of_reset);
      end
    end

    if (checks_on && core_sync2) begin

      // Unknown control outputs
      if ($isunknown({query_ready, refill_tready, result_valid}) || (inject == "unknown" && cycles_out_of_reset > 500)) begin
        fail("a handshake output is unknown out of reset");
      end

      // Result link rules
      if (cycles_out_of_reset > 4) begin
        if (previous_result_valid === 1'b1 && (previous_result_ready !== 1'b1 || inject == "hold")) begin
          if (result_valid !== 1'b1 || result_data !== previous_result_data || result_last !== previous_result_last) begin
            fail("a result beat changed or was withdrawn before it was taken");
          end
        end
        if ((result_valid !== 1'b1 || inject == "idle_hold") &&
            (result_data !== previous_result_data || result_last !== previous_result_last)) begin
          fail("result_data or result_last changed while result_valid is low");
        end
      end

      // Refill ready inside a packet
      if (refill_count >= 1 && refill_count <= 30 && !refill_discard) begin
        if (refill_tready !== 1'b1 || (inject == "tready" && refill_count == 5)) begin
          fail($sformatf("refill_tready is low at beat %0d of a packet", refill_count));
        end
      end

      // Query ready after a staged query
      if (staged && c == staged_cycle && (query_ready !== 1'b0 || inject == "query_ready")) begin
        fail("query_ready is high in the cycle after a query was staged");
      end

      // Pass start, seen as the rise of query_ready
      if (staged && c > staged_cycle && query_ready === 1'b1) begin
        int start;
        start = c - 6;
        if (start < staged_cycle) begin
          fail($sformatf("query_ready rose %0d cycles after the query was staged, so before the pass start sequence ended",
                         c - staged_cycle + 1));
        end
        if (pass_open) begin
          fail("a pass started before the previous result was taken");
        end
        if (start <= last_result_done || inject == "overlap") begin
          fail($sformatf("a pass started at cycle %0d, while the previous pass ran until %0d", start, last_result_done));
        end
        foreach (open_from[i]) begin
          if (open_from[i] < start && (open_to[i] < 0 || open_to[i] >= start || inject == "packet_open")) begin
            fail($sformatf("a pass started at cycle %0d while a refill packet was open (from %0d)", start, open_from[i]));
          end
        end
        // First beats wait while fewer than 10 cycles have passed since s,
        // so none is taken in cycles s + 1 to s + 9, nor one for a bank of
        // the window in cycle s itself.
        start_hold_from  = start;
        start_hold_until = start + 9 + ((inject == "start_hold") ? 400 : 0);
        start_hold_banks = (staged_length + 255) / 256;
        foreach (first_beats[i]) begin
          if (first_beats[i] == start && first_blocks[i] / 32 < start_hold_banks) begin
            fail($sformatf("a refill first beat for busy bank %0d was taken in the pass start cycle", first_blocks[i] / 32));
          end
          if (first_beats[i] > start && first_beats[i] <= c) begin
            fail($sformatf("a refill first beat was taken at cycle %0d, %0d cycles after the pass start decision",
                           first_beats[i], first_beats[i] - start));
          end
        end
        begin_pass(start);
        staged = 1'b0;
        waiting_first_beats = 0;
      end

      // Query beats
      if (query_valid === 1'b1 && query_ready === 1'b1) begin
        if (query_discard) begin
          if (query_last) query_discard = 1'b0;
        end else begin
          query_beats[query_count] = query_data;
          if (query_last) begin
            int length;
            length = int'(query_data[26:16]);
            if (query_count == 4 && length >= 1 && length <= 1024) begin
              if (staged) fail("a query was taken while the staging register was full");
              staged        = 1'b1;
              staged_cycle  = c + 1;
              staged_scale  = query_data[15:0];
              staged_length = length;
              staged_newest = int'(query_data[33:27]);
              staged_second_newest = int'(query_data[40:34]);
              for (int i = 0; i < 64; i++) staged_q[i] = query_beats[i / 16][8 * (i % 16) +: 8];
              queries_staged++;
              count_newest(length, staged_newest, staged_second_newest);
            end else begin
              queries_dropped++;
            end
            query_count = 0;
          end else if (query_count == 4) begin
            query_discard = 1'b1;
            query_count   = 0;
            queries_dropped++;
          end else begin
            query_count++;
          end
        end
      end

      // Refill beats
      if (refill_tvalid === 1'b1 && refill_tready === 1'b1) begin
        if (refill_discard) begin
          if (refill_tlast) begin
            refill_discard = 1'b0;
            packet_open    = 1'b0;
            open_to[$]     = c;
          end
        end else begin
          if (refill_count == 0) begin
            packet_block = int'(refill_tdest);
            packet_first = c;
            packet_open  = 1'b1;
            valid[packet_block] = 1'b0;
            first_beats.push_back(c);
            first_blocks.push_back(packet_block);
            if (first_beats.size() > 16) begin
              void'(first_beats.pop_front());
              void'(first_blocks.pop_front());
            end
            open_from.push_back(c);
            open_to.push_back(-1);
            if (open_from.size() > 8) begin
              void'(open_from.pop_front());
              void'(open_to.pop_front());
            end
            if (c > start_hold_from && c <= start_hold_until) begin
              fail($sformatf("a refill first beat was taken at cycle %0d, %0d cycles after the pass start decision",
                             c, c - start_hold_from));
            end
            if (c > start_hold_from && c - start_hold_from < first_beat_after_start_min) begin
              first_beat_after_start_min = c - start_hold_from;
            end
            if (staged && (!pass_open || inject == "starve") && c > last_result_done &&
                $realtime - core_release_time > config_settle) begin
              waiting_first_beats++;
              if (waiting_first_beats > 1) begin
                fail("refill packets keep a waiting query from starting");
              end
            end
          end
          packet_beats[refill_count] = refill_tdata;
          if (refill_tlast) begin
            if (refill_count == 31) begin
              for (int t = 0; t < 8; t++) begin
                for (int j = 0; j < 32; j++) begin
                  keys[8 * packet_block + t][j]        = packet_beats[2 * t][8 * j +: 8];
                  keys[8 * packet_block + t][32 + j]   = packet_beats[2 * t + 1][8 * j +: 8];
                  values[8 * packet_block + t][j]      = packet_beats[16 + 2 * t][8 * j +: 8];
                  values[8 * packet_block + t][32 + j] = packet_beats[16 + 2 * t + 1][8 * j +: 8];
                end
              end
              valid[packet_block] = 1'b1;
              packets_good++;
            end else begin
              packets_bad++;
            end
            refill_count = 0;
            packet_open  = 1'b0;
            open_to[$]   = c;
          end else if (refill_count == 31) begin
            refill_discard = 1'b1;
            refill_count   = 0;
            packets_bad++;
          end else begin
            refill_count++;
          end
        end
      end

      // Result beats
      if (result_valid === 1'b1 && result_first < 0 && pass_open) result_first = c;
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (!pass_open || inject == "unexpected") begin
          fail("a result beat arrived with no pass running");
        end else begin
          bit any;
          bit expected_last;
          any = 1'b0;
          for (int i = 0; i < candidate_count; i++) begin
            if (result_data !== candidate_beats[i][result_beat]) candidate_alive[i] = 1'b0;
            any |= candidate_alive[i];
          end
          if (!any) begin
            $display("  pass %0d, length %0d, %0d tokens, beat %0d, %0d configuration candidates",
                     pass_number, pass_length, pass_tokens, result_beat, candidate_count);
            $display("  received %h", result_data);
            for (int i = 0; i < candidate_count; i++) begin
              $display("  expected %h (margin %0d, skip %0d)", candidate_beats[i][result_beat],
                       candidate_config[i][15:0], candidate_config[i][16]);
            end
            fail($sformatf("result beat %0d of pass %0d differs from the model", result_beat, pass_number));
          end
          expected_last = (result_beat == 3) ^ (inject == "last");
          if (result_last !== expected_last) begin
            fail($sformatf("result_last is %b on beat %0d", result_last, result_beat));
          end
          result_beat++;
          if (result_beat == 4) begin
            pass_open = 1'b0;
            last_result_done = c;
            record_start.push_back(pass_start);
            record_result.push_back(result_first);
            record_tokens.push_back(pass_tokens);
            record_length.push_back(pass_length);
            passes_done++;
            pass_number++;
            result_beat = 0;
            result_first = -1;
          end
        end
      end

      // Waiting query resets the starvation count when it cannot start
      if (!staged || (pass_open && inject != "starve")) waiting_first_beats = 0;
    end

    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_data  = result_data;
    previous_result_last  = result_last;
    previous_query_ready  = query_ready;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  realtime time_limit = 2ms;

  initial begin
    int limit_us;
    string injected;
    if ($value$plusargs("limit_us=%d", limit_us)) time_limit = limit_us * 1us;
    if ($value$plusargs("inject=%s", injected) && injected == "watchdog") time_limit = 5us;
    #(time_limit);
    $display("BENCH FAIL watchdog: no verdict after %0t", time_limit);
    $finish;
  end

  // A pass that does not finish
  always @(posedge core_clk) begin
    if (checks_on && pass_open && ready_mode == 0 && cycle - pass_start > 20000) begin
      fail($sformatf("pass %0d has given no result %0d cycles after its start", pass_number, cycle - pass_start));
    end
  end

`ifdef SCORER_QUERY_CHECK

  // ==========================================================================
  // Beat 4 at the scorer's query port
  // ==========================================================================

  // The sign-off bench must not reach inside the design, since it also runs
  // on flat netlists, so this check is built only into the project's own
  // simulation of the RTL.
  int scorer_tail_checks = 0;

  always @(posedge core_clk) begin
    if (checks_on && core_sync2 && dut.u_scorer.qry_valid === 1'b1 && dut.u_scorer.qry_last === 1'b1) begin
      logic [127:0] beat;
      beat = dut.u_scorer.qry_data;
      if (!staged) begin
        fail("the scorer's query port carries beat 4 with no query staged");
      end else if (beat[33:27] !== 7'(staged_newest) || beat[40:34] !== 7'(staged_second_newest) ||
                   beat[127:41] !== '0 || beat[26:0] !== {11'(staged_length), staged_scale}) begin
        fail($sformatf("beat 4 at the scorer is %h, newest %0d and %0d, length %0d and scale %h were staged",
                       beat, staged_newest, staged_second_newest, staged_length, staged_scale));
      end
      scorer_tail_checks++;
    end
  end

`endif

  // ==========================================================================
  // Stimulus functions
  // ==========================================================================

  logic signed [7:0] make_q [64];
  logic signed [7:0] make_keys   [8][64];
  logic signed [7:0] make_values [8][64];
  bit                sign_pattern [64];

  function automatic logic signed [7:0] random_int8(int low, int high);
    return 8'($urandom_range(high - low) + low);
  endfunction

  function automatic logic [15:0] bf16(bit sign, int exponent, int fraction);
    return {sign, 8'(exponent), 7'(fraction)};
  endfunction

  // Scale that keeps scaled score differences in a useful range
  function automatic logic [15:0] random_scale(int low, int high);
    int pick;
    pick = $urandom_range(99);
    if (pick < 3) return bf16($urandom_range(1), 0, $urandom_range(127));
    if (pick < 6) return bf16($urandom_range(1), 255, $urandom_range(127));
    return bf16(($urandom_range(99) < 10), $urandom_range(high, low), $urandom_range(127));
  endfunction

  // Block data kinds
  localparam int KIND_RANDOM = 0;
  localparam int KIND_CENTER = 1;
  localparam int KIND_HIGH   = 2;
  localparam int KIND_LOW    = 3;
  localparam int KIND_CODE   = 4;
  localparam int KIND_ALIGNED = 5;

  // Fills make_keys and make_values. KIND_HIGH and KIND_LOW place every key
  // on the side of sign_pattern that raises or lowers the score.
  function automatic void make_block(int kind, int code = 0);
    int center;
    center = $urandom_range(220) - 110;

    // One flat loop, so that Verilator does not unroll it into every caller
    for (int i = 0; i < 512; i++) begin
      int t;
      int d;
      int k;
      t = i / 64;
      d = i % 64;
      case (kind)
        KIND_CENTER: begin
          k = center + $urandom_range(30) - 15;
          if (k > 127) k = 127;
          if (k < -128) k = -128;
        end
        KIND_HIGH: k = sign_pattern[d] ? $urandom_range(127, 96) : -int'($urandom_range(128, 97));
        KIND_LOW:  k = sign_pattern[d] ? -int'($urandom_range(128, 97)) : $urandom_range(127, 96);
        KIND_CODE: k = 16 * code + $urandom_range(15);
        KIND_ALIGNED: begin
          k = (sign_pattern[d] ? center : -center) + $urandom_range(16) - 8;
          if (k > 127) k = 127;
          if (k < -128) k = -128;
        end
        default:   k = $urandom_range(255) - 128;
      endcase
      make_keys[t][d]   = 8'(k);
      make_values[t][d] = random_int8(-128, 127);
    end
  endfunction

  // Query elements on sign_pattern with magnitudes in [low, high]
  function automatic void make_signed_query(int low, int high);
    for (int d = 0; d < 64; d++) begin
      int magnitude;
      magnitude = $urandom_range(high, low);
      make_q[d] = 8'(sign_pattern[d] ? magnitude : -magnitude);
    end
  endfunction

  function automatic void make_random_query();
    for (int d = 0; d < 64; d++) make_q[d] = random_int8(-128, 127);
  endfunction

  function automatic void push_query_beat(logic [127:0] data, bit last, int from = 0, int gap = 0);
    query_queue_data.push_back(data);
    query_queue_last.push_back(last);
    query_queue_from.push_back(from);
    query_queue_gap.push_back(gap);
  endfunction

  function automatic logic [127:0] element_beat(int beat);
    logic [127:0] data;
    for (int j = 0; j < 16; j++) data[8 * j +: 8] = make_q[16 * beat + j];
    return data;
  endfunction

  // Whether bits 40:27 of a beat of make_q carry the block number
  function automatic bit named_by_elements(int block);
    for (int beat = 0; beat < 4; beat++) begin
      logic [127:0] data;
      data = element_beat(beat);
      if (int'(data[33:27]) == block || int'(data[40:34]) == block) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Next block number, modulo 128, that neither make_q nor the other carries
  function automatic int free_block(int block, int other);
    while (named_by_elements(block) || block == other) block = (block + 1) % 128;
    return block;
  endfunction

  // Newest blocks taken from a random word. A quarter are those of a window
  // that has not wrapped, the rest lie in the window or outside it. Values
  // that bits 40:27 of beats 0 to 3 carry are moved on, so that a wrong beat
  // at the scorer differs from beat 4.
  function automatic void newest_pair(int length, logic [31:0] word, output int newest, output int second_newest);
    int blocks;
    int outside;
    blocks  = block_count(length);
    if (blocks < 1) blocks = 1;
    if (blocks > 128) blocks = 128;
    outside = 128 - blocks;
    case (word[1:0])
      2'd0: begin
        newest        = blocks - 1;
        second_newest = (blocks - 2) & 127;
      end
      2'd1: begin
        newest        = int'(word[8:2]) % blocks;
        second_newest = int'(word[15:9]) % blocks;
      end
      2'd2: begin
        newest        = (outside > 0) ? blocks + int'(word[8:2]) % outside : int'(word[8:2]);
        second_newest = (outside > 0) ? blocks + int'(word[15:9]) % outside : int'(word[15:9]);
      end
      default: begin
        newest        = int'(word[8:2]) % blocks;
        second_newest = (outside > 0) ? blocks + int'(word[15:9]) % outside : int'(word[15:9]);
        if (word[16]) begin
          int swap;
          swap          = newest;
          newest        = second_newest;
          second_newest = swap;
        end
      end
    endcase
    newest        = free_block(newest, -1);
    second_newest = free_block(second_newest, newest);
  endfunction

  // Beat 4 takes the newest blocks given, or a random pair for a negative newest
  function automatic logic [127:0] query_beat(int beat, logic [15:0] scale, int length,
                                              int newest = -1, int second_newest = -1);
    logic [127:0] data;
    if (beat < 4) begin
      data = element_beat(beat);
    end else begin
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (newest < 0) newest_pair(length, data[127:96], newest, second_newest);
      data[15:0]  = scale;
      data[26:16] = 11'(length);
      data[33:27] = 7'(newest);
      data[40:34] = 7'(second_newest);
    end
    return data;
  endfunction

  // Queues make_q as a well-formed query
  function automatic void push_query(int length, logic [15:0] scale, int from = 0, int gap = 0,
                                     int newest = -1, int second_newest = -1);
    if (newest >= 0 && (named_by_elements(newest) || named_by_elements(second_newest))) begin
      fail($sformatf("the query elements carry newest block %0d or %0d in bits 40:27", newest, second_newest));
    end
    for (int beat = 0; beat < 5; beat++) begin
      push_query_beat(query_beat(beat, scale, length, newest, second_newest), beat == 4, (beat == 0) ? from : 0,
                      (gap > 0) ? $urandom_range(gap) : 0);
    end
  endfunction

  function automatic void push_refill_beat(logic [255:0] data, bit last, int block, int from, int gap);
    refill_queue_data.push_back(data);
    refill_queue_last.push_back(last);
    refill_queue_dest.push_back(7'(block));
    refill_queue_from.push_back(from);
    refill_queue_gap.push_back(gap);
  endfunction

  // Queues make_keys and make_values as a packet. A short packet ends at
  // beat ending, a long one carries refill_tlast on beat ending past 31.
  function automatic void push_packet(int block, int ending = 31, int from = 0, int gap = 0);
    for (int beat = 0; beat <= ending; beat++) begin
      logic [255:0] data;
      int t;
      int half;
      t    = (beat % 16) / 2;
      half = beat % 2;
      // Bound above 64 for the same reason as in make_block
      for (int i = 0; i < 128; i++) begin
        if (i < 32) data[8 * i +: 8] = (beat % 32 < 16) ? make_keys[t][32 * half + i] : make_values[t][32 * half + i];
      end
      push_refill_beat(data, beat == ending, block, (beat == 0) ? from : 0,
                       (gap > 0 && beat > 0) ? $urandom_range(gap) : 0);
    end
  endfunction

  function automatic void push_block(int block, int kind, int code = 0, int from = 0, int gap = 0);
    make_block(kind, code);
    push_packet(block, 31, from, gap);
  endfunction

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  function automatic bit idle();
    return query_queue_data.size() == 0 && refill_queue_data.size() == 0 &&
           query_valid !== 1'b1 && refill_tvalid !== 1'b1 && !staged && !pass_open;
  endfunction

  task automatic wait_idle(int limit = 200000);
    int n;
    n = 0;
    while (!idle()) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("no idle state after %0d cycles: %0d query beats, %0d refill beats, staged %0d, pass %0d",
                       limit, query_queue_data.size(), refill_queue_data.size(), staged, pass_open));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_refill_done();
    while (refill_queue_data.size() != 0 || refill_tvalid === 1'b1) @(posedge core_clk);
    wait_cycles(20);
  endtask

  task automatic wait_pass_started();
    int number_before;
    number_before = pass_number;
    while (!pass_open && pass_number == number_before) @(posedge core_clk);
  endtask

  // Asserts core_rst_n for a whole number of core periods from a point
  // inside a cycle, since the reset is asynchronous.
  task automatic core_reset(int cycles, int phase_ps = -1);
    if (phase_ps < 0) phase_ps = $urandom_range(core_period_ps - 100, 50);
    @(posedge core_clk);
    #(phase_ps * 1ps);
    core_rst_n = 1'b0;
    #(cycles * core_period_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles, int phase_ps = -1);
    if (phase_ps < 0) phase_ps = $urandom_range(9800, 200);
    @(posedge ring_clk);
    #(phase_ps * 1ps);
    ring_rst_n = 1'b0;
    #(cycles * 10ns);
    ring_rst_n = 1'b1;
  endtask

  // Ring inputs change at the falling edge of ring_clk
  task automatic ring_shift_word(logic [16:0] word, int bits = 17);
    for (int i = bits - 1; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in    = word[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in    = 1'b0;
  endtask

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  bit ring_busy = 1'b0;

  task automatic ring_write(logic [15:0] margin, bit skip_enable);
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_shift_word({skip_enable, margin});
    ring_pulse_update();
    ring_busy = 1'b0;
  endtask

  task automatic settle();
    wait_ring(22);
  endtask

  // Power-up reset of both domains
  task automatic reset_all();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(3);
    #(2ns);
    ring_rst_n = 1'b1;
    wait_cycles(3);
    #(300ps);
    core_rst_n = 1'b1;
    wait_cycles(2);
    checks_on      = 1'b1;
    ring_checks_on = 1'b1;
    wait_ring(4);
  endtask

  task automatic fill_blocks(int first, int last, int kind, int code = 0);
    for (int b = first; b <= last; b++) push_block(b, kind, code);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // slice_feed_pct is the key rows read over the cycles from the first to
  // the last key read of each pass. Key reads are not visible at the ports,
  // so the span is derived from the result timing. Each key read follows its
  // token's issue by a fixed delay (the specification, section 4.2). Block 0
  // survives in every pass here, so the first issue is a fixed number of
  // cycles after the pass start decision s. The survivors are spaced evenly,
  // so the scan has drained before the last issue, the end-of-pass marker
  // follows the last issue at once, and the first result beat follows by a
  // fixed delay while the result link is free. A calibration pass of one
  // 8-token block, whose tokens issue on consecutive cycles, measures the
  // sum of these delays, and for each pass the key read span is
  //   span = (first result - s) - (first result - s of the calibration) + 8
  // with s the rise of query_ready less 6 (the specification, section 4.1).
  // A late end-of-pass marker would lengthen the span, so the figure is a
  // lower bound on the feed. pass_interval_cycles is the mean distance
  // between pass start decisions.
  task automatic run_workload();
    int passes;
    int calibration;
    real feed_sum;
    real interval_sum;
    int interval_count;
    int interval_min;
    int interval_max;
    bit streaming;
    int streamed;
    if (!$value$plusargs("passes=%d", passes)) passes = 24;
    reset_all();

    for (int d = 0; d < 64; d++) sign_pattern[d] = $urandom_range(1);
    ring_write(16'd20000, 1'b1);
    for (int b = 0; b < 128; b++) push_block(b, (b % 16 == 0) ? KIND_HIGH : KIND_LOW);
    wait_idle();
    settle();

    // Calibration pass
    make_signed_query(8, 40);
    push_query(8, random_scale(110, 118));
    wait_idle();
    calibration = record_result[0] - record_start[0];

    // Workload passes, with refill into banks 0 and 1 as they finish
    for (int b = 0; b < 128; b += 16) expected_survivors.push_back(b);
    check_survivors = 1'b1;
    for (int i = 0; i < passes; i++) begin
      make_signed_query(8, 40);
      push_query(1024, random_scale(110, 118));
    end
    streaming = 1'b1;
    streamed  = 0;
    fork
      while (streaming) begin
        if (refill_queue_data.size() == 0) begin
          int block;
          block = $urandom_range(63);
          push_block(block, (block % 16 == 0) ? KIND_HIGH : KIND_LOW);
          streamed++;
        end
        @(posedge core_clk);
      end
    join_none
    while (passes_done < passes + 1) @(posedge core_clk);
    streaming = 1'b0;
    wait_idle();
    check_survivors = 1'b0;

    feed_sum = 0.0;
    interval_sum = 0.0;
    interval_count = 0;
    interval_min = 1 << 30;
    interval_max = 0;
    for (int i = 1; i <= passes; i++) begin
      int span;
      span = (record_result[i] - record_start[i]) - calibration + 8;
      feed_sum += 100.0 * record_tokens[i] / span;
      if (i > 1) begin
        int interval;
        interval = record_start[i] - record_start[i - 1];
        interval_sum += interval;
        interval_count++;
        if (interval < interval_min) interval_min = interval;
        if (interval > interval_max) interval_max = interval;
      end
    end
    $display("INFO workload: %0d passes, %0d refill packets taken (%0d streamed), calibration delay %0d cycles",
             passes, packets_good, streamed, calibration);
    $display("INFO pass-to-pass interval from %0d to %0d cycles", interval_min, interval_max);
    $display("FIGURE slice_feed_pct %.1f", feed_sum / passes);
    $display("FIGURE pass_interval_cycles %.1f", interval_sum / interval_count);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic random_config();
    logic [15:0] margin;
    case ($urandom_range(3))
      0: margin = 16'($urandom_range(200));
      1: margin = 16'($urandom_range(5000));
      2: margin = 16'($urandom_range(65535));
      default: margin = 16'($urandom_range(30000));
    endcase
    ring_write(margin, $urandom_range(99) < 75);
  endtask

  function automatic int random_kind();
    int pick;
    pick = $urandom_range(99);
    if (pick < 55) return KIND_ALIGNED;
    if (pick < 85) return KIND_CENTER;
    return KIND_RANDOM;
  endfunction

  task automatic run_random();
    int passes;
    if (!$value$plusargs("passes=%d", passes)) passes = 40;
    reset_all();
    random_config();

    // Keys aligned with sign_pattern spread the bounds, so that queries on
    // the same pattern skip many blocks
    for (int d = 0; d < 64; d++) sign_pattern[d] = $urandom_range(1);
    for (int b = 0; b < 128; b++) begin
      if ($urandom_range(99) < 90) push_block(b, random_kind());
    end
    wait_refill_done();
    for (int i = 0; i < passes; i++) begin
      int length;
      int pick;
      pick = $urandom_range(99);
      if (pick < 20) length = 1024;
      else if (pick < 30) length = $urandom_range(16, 1);
      else length = $urandom_range(1024, 1);
      if ($urandom_range(99) < 60) make_signed_query(0, 100);
      else make_random_query();
      push_query(length, random_scale(100, 122), 0, ($urandom_range(1)) ? 3 : 0);
      ready_mode = $urandom_range(2);
      ready_percent = $urandom_range(90, 10);
      repeat ($urandom_range(4)) begin
        int block;
        int ending;
        block = $urandom_range(127);
        pick = $urandom_range(99);
        ending = (pick < 8) ? $urandom_range(30) : (pick < 14) ? $urandom_range(40, 32) : 31;
        make_block(random_kind());
        push_packet(block, ending, 0, ($urandom_range(1)) ? 2 : 0);
      end
      if ($urandom_range(99) < 25 && !ring_busy) begin
        fork
          random_config();
        join_none
      end
      wait_cycles($urandom_range(600));
    end
    ready_mode = 0;
    wait_idle();
    wait_ring(40);
  endtask

  // ==========================================================================
  // Run: corners
  // ==========================================================================

  task automatic run_corners();
    int survivors [$];
    int lengths [4] = '{1, 8, 9, 1024};
    int wrapped_length        [3] = '{1024, 1024, 720};
    int wrapped_newest        [3] = '{41, 12, 12};
    int wrapped_second_newest [3] = '{40, 90, 90};
    reset_all();
    ring_write(16'd0, 1'b1);
    settle();

    // No valid block: four beats of BF16 zero
    make_random_query();
    push_query(1024, random_scale(110, 118));
    push_query(8, random_scale(110, 118));
    wait_idle();
    for (int b = 0; b < 4; b++) begin
      if (candidate_beats[0][b] != '0) fail("the model gives a non-zero result for a window with no valid block");
    end

    // Only block 0 survives a full window
    for (int d = 0; d < 64; d++) sign_pattern[d] = $urandom_range(1);
    for (int b = 0; b < 128; b++) push_block(b, (b == 0) ? KIND_HIGH : KIND_LOW);
    wait_refill_done();
    make_signed_query(8, 40);
    while (named_by_elements(127) || named_by_elements(126)) make_signed_query(8, 40);
    pass_survivors(make_q, keys, valid, 1024, 127, 126, 16'd0, 1'b1, survivors);
    if (list_text(survivors) != "{0}") fail($sformatf("block 0 alone should survive, the model gives %s", list_text(survivors)));
    push_query(1024, random_scale(110, 118), 0, 0, 127, 126);
    wait_idle();

    // Window lengths, with and without skipping
    for (int b = 0; b < 128; b++) push_block(b, KIND_CENTER);
    wait_refill_done();
    for (int skip = 1; skip >= 0; skip--) begin
      ring_write(16'($urandom_range(3000)), 1'(skip));
      settle();
      foreach (lengths[i]) begin
        make_random_query();
        push_query(lengths[i], random_scale(100, 122));
      end
      wait_idle();
    end

    // Result backpressure, random and in long stretches
    ring_write(16'($urandom_range(8000)), 1'b1);
    settle();
    for (int mode = 1; mode <= 2; mode++) begin
      ready_mode = mode;
      ready_percent = 20;
      for (int i = 0; i < 4; i++) begin
        make_random_query();
        push_query($urandom_range(1024, 1), random_scale(100, 122));
      end
      wait_idle();
    end
    ready_mode = 0;

    // Result link held low across a whole pass and the next query
    make_random_query();
    push_query(64, random_scale(100, 122));
    make_random_query();
    push_query(64, random_scale(100, 122));
    wait_pass_started();
    ready_mode = 2;
    ready_low_left = 600;
    wait_idle();
    ready_mode = 0;

    // Windows that have wrapped or were reloaded out of order
    foreach (wrapped_length[i]) begin
      make_random_query();
      while (named_by_elements(wrapped_newest[i]) || named_by_elements(wrapped_second_newest[i])) make_random_query();
      push_query(wrapped_length[i], random_scale(100, 122), 0, 0, wrapped_newest[i], wrapped_second_newest[i]);
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic run_framing();
    int length;
    int dropped_before;
    int staged_before;
    reset_all();
    ring_write(16'($urandom_range(4000)), 1'b1);
    for (int b = 0; b < 128; b++) push_block(b, KIND_CENTER);
    wait_refill_done();
    settle();

    // Malformed queries, each followed by a well-formed one
    for (int kind = 0; kind < 5; kind++) begin
      make_random_query();
      case (kind)
        0: begin
          for (int beat = 0; beat < 3; beat++) push_query_beat(query_beat(beat, 16'h3c00, 64), beat == 2);
        end
        1: begin
          for (int beat = 0; beat < 5; beat++) push_query_beat(query_beat(beat, 16'h3c00, 64), 1'b0);
          push_query_beat(query_beat(0, 16'h3c00, 64), 1'b0);
          push_query_beat(query_beat(4, 16'h3c00, 64), 1'b1);
        end
        2: push_query(0, 16'h3c00);
        3: push_query(1025, 16'h3c00);
        // Ten beats, whose last five alone would form a well-formed query
        default: begin
          for (int beat = 0; beat < 5; beat++) push_query_beat(query_beat(beat, 16'h3c00, 64), 1'b0);
          for (int beat = 0; beat < 5; beat++) push_query_beat(query_beat(beat, 16'h3c00, 64), beat == 4);
        end
      endcase
      make_random_query();
      push_query($urandom_range(1024, 1), random_scale(100, 122));
      wait_idle();
    end
    if (queries_dropped != 5) fail($sformatf("%0d queries were dropped, 5 were malformed", queries_dropped));

    // Malformed packets leave their blocks invalid
    make_block(KIND_CENTER);
    push_packet(3, 9);
    make_block(KIND_CENTER);
    push_packet(4, 34);
    wait_refill_done();
    if (valid[3] || valid[4]) fail("a malformed packet left its block valid");
    make_random_query();
    push_query(64, random_scale(100, 122));
    wait_idle();

    // Back-to-back packets while a query waits
    ring_write(16'd0, 1'b0);
    settle();
    for (int i = 0; i < 6; i++) push_block(96 + i, KIND_CENTER);
    wait_cycles(40);
    make_random_query();
    push_query(512, random_scale(100, 122));
    wait_idle();

    // A packet of 64 beats, whose refill_tlast falls on beat 31 of its
    // second half, leaves its block invalid
    make_block(KIND_CENTER);
    push_packet(6, 63);
    wait_refill_done();
    if (valid[6]) fail("a packet of 64 beats left its block valid");
    make_random_query();
    push_query(64, random_scale(100, 122));
    wait_idle();

    // A new packet for a block whose summary waits behind a long scan, and a
    // packet into a busy bank, during a pass over banks 0 to 2
    make_random_query();
    push_query(768, random_scale(100, 122));
    wait_pass_started();
    push_block(100, KIND_CENTER);
    push_block(100, KIND_CENTER);
    push_block(101, KIND_CENTER);
    make_block(KIND_CENTER);
    push_packet(101, 12);
    push_block(5, KIND_CENTER);
    push_block(40, KIND_CENTER);
    wait_idle();
    if (!valid[100] || valid[101]) fail("blocks 100 and 101 do not hold the newest packets' state");
    ring_write(16'($urandom_range(3000)), 1'b1);
    settle();
    make_random_query();
    push_query(1024, random_scale(100, 122));
    make_random_query();
    push_query(1024, random_scale(100, 122));
    wait_idle();

    // Core reset between query beats, with the source going on
    fill_blocks(0, 31, KIND_CENTER);
    wait_refill_done();
    make_random_query();
    for (int beat = 0; beat < 5; beat++) push_query_beat(query_beat(beat, 16'h3c00, 128), beat == 4, 0, 12);
    while (query_count < 2) @(posedge core_clk);
    core_reset(3);
    make_random_query();
    push_query(128, random_scale(100, 122));
    wait_idle();
    if (queries_staged == 0) fail("no query was staged");
    fill_blocks(0, 15, KIND_CENTER);
    wait_refill_done();
    make_random_query();
    push_query(128, random_scale(100, 122));
    wait_idle();

    // Core reset while the beats of an over-long query are discarded
    dropped_before = queries_dropped;
    make_random_query();
    for (int beat = 0; beat < 7; beat++) push_query_beat(query_beat(beat % 5, 16'h3c00, 128), 1'b0);
    while (query_queue_data.size() != 0 || query_valid === 1'b1) @(posedge core_clk);
    if (!query_discard) fail("the over-long query is not discarded");
    core_reset(3);
    fill_blocks(0, 15, KIND_CENTER);
    wait_refill_done();
    staged_before = queries_staged;
    make_random_query();
    push_query(128, random_scale(100, 122));
    wait_idle(20000);
    if (queries_dropped != dropped_before + 1) fail($sformatf("%0d queries were dropped after the reset, 1 was malformed", queries_dropped - dropped_before));
    if (queries_staged == staged_before) fail("the query after the reset was not staged");
  endtask

  // ==========================================================================
  // Run: dr1
  // ==========================================================================

  task automatic run_dr1();
    reset_all();
    ring_write(16'd0, 1'b0);
    fill_blocks(0, 15, KIND_CENTER);
    fill_blocks(100, 103, KIND_CENTER);
    wait_refill_done();
    settle();
    for (int offset = -3; offset <= 8; offset++) begin
      for (int in_window = 1; in_window >= 0; in_window--) begin
        int from;
        from = cycle + 6;
        make_random_query();
        push_query(128, random_scale(100, 122), from);
        push_block(in_window ? 3 : 101, KIND_CENTER, 0, from + offset);
        wait_idle();
      end
    end
    $display("INFO dr1: the earliest refill first beat after a pass start decision s was taken at s+%0d",
             first_beat_after_start_min);
  endtask

  // ==========================================================================
  // Configuration probe
  // ==========================================================================

  // Three blocks and a query for which the survivors are {0} with margin A,
  // {0, 1} with margin B, and {0, 1, 2} with skipping off, so the check pass
  // shows which configuration the core applied.
  localparam logic [15:0] MARGIN_A = 16'd0;
  localparam logic [15:0] MARGIN_B = 16'd50000;
  localparam logic [15:0] PROBE_SCALE = 16'h3800;

  // Newest blocks outside the window, which bits 40:27 of the probe query's
  // beats 0 to 3 do not carry
  localparam int PROBE_NEWEST        = 3;
  localparam int PROBE_SECOND_NEWEST = 127;

  task automatic fill_probe_blocks();
    push_block(0, KIND_CODE, 6);
    push_block(1, KIND_CODE, 3);
    push_block(2, KIND_CODE, 1);
  endtask

  function automatic void make_probe_query();
    for (int d = 0; d < 64; d++) make_q[d] = 8'sd16;
  endfunction

  task automatic check_probe_patterns();
    int survivors [$];
    make_probe_query();
    pass_survivors(make_q, keys, valid, 24, PROBE_NEWEST, PROBE_SECOND_NEWEST, MARGIN_A, 1'b1, survivors);
    if (list_text(survivors) != "{0}") fail($sformatf("probe survivors with margin A are %s", list_text(survivors)));
    pass_survivors(make_q, keys, valid, 24, PROBE_NEWEST, PROBE_SECOND_NEWEST, MARGIN_B, 1'b1, survivors);
    if (list_text(survivors) != "{0 1}") fail($sformatf("probe survivors with margin B are %s", list_text(survivors)));
    pass_survivors(make_q, keys, valid, 24, PROBE_NEWEST, PROBE_SECOND_NEWEST, MARGIN_A, 1'b0, survivors);
    if (list_text(survivors) != "{0 1 2}") fail($sformatf("probe survivors without skipping are %s", list_text(survivors)));

    // The three configurations must also give three different results
    begin
      logic [255:0] result_a [4];
      logic [255:0] result_b [4];
      logic [255:0] result_off [4];
      int tokens;
      run_pass(make_q, PROBE_SCALE, 24, PROBE_NEWEST, PROBE_SECOND_NEWEST, keys, values, valid, MARGIN_A, 1'b1, result_a, tokens);
      run_pass(make_q, PROBE_SCALE, 24, PROBE_NEWEST, PROBE_SECOND_NEWEST, keys, values, valid, MARGIN_B, 1'b1, result_b, tokens);
      run_pass(make_q, PROBE_SCALE, 24, PROBE_NEWEST, PROBE_SECOND_NEWEST, keys, values, valid, MARGIN_A, 1'b0, result_off, tokens);
      if (result_a == result_b || result_b == result_off || result_a == result_off) begin
        fail("the probe results do not tell the configurations apart");
      end
    end
  endtask

  task automatic probe_pass();
    make_probe_query();
    push_query(24, PROBE_SCALE, 0, 0, PROBE_NEWEST, PROBE_SECOND_NEWEST);
    wait_idle();
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  task automatic run_config();
    reset_all();
    fill_probe_blocks();
    wait_refill_done();
    check_probe_patterns();
    strict_config = 1'b1;

    // Two updates, then a core reset alone
    ring_write(MARGIN_A, 1'b1);
    settle();
    probe_pass();
    ring_write(MARGIN_B, 1'b1);
    settle();
    probe_pass();
    core_reset(5);
    fill_probe_blocks();
    settle();
    probe_pass();

    // Two updates, then a ring reset alone
    ring_write(MARGIN_A, 1'b1);
    ring_write(MARGIN_B, 1'b1);
    settle();
    probe_pass();
    ring_reset(3);
    settle();
    probe_pass();

    // Each reset alone in the middle of a transfer
    ring_write(MARGIN_B, 1'b1);
    settle();
    probe_pass();
    ring_shift_word({1'b1, MARGIN_A});
    fork
      ring_pulse_update();
      begin
        @(posedge ring_clk iff ring_update);
        wait_cycles(3);
        core_reset(2);
      end
    join
    fill_probe_blocks();
    settle();
    probe_pass();
    ring_shift_word({1'b1, MARGIN_B});
    fork
      ring_pulse_update();
      begin
        @(posedge ring_clk iff ring_update);
        ring_reset(2);
      end
    join
    settle();
    probe_pass();

    // A shift in progress across a core reset leaves the update register
    ring_write(MARGIN_A, 1'b1);
    settle();
    probe_pass();
    fork
      ring_shift_word({1'b0, 16'h5a5a});
      begin
        wait_ring(8);
        core_reset(4);
      end
    join
    fill_probe_blocks();
    settle();
    probe_pass();

    // Shift and update in one edge: the update is ignored
    ring_shift_word({1'b0, 1'b1, MARGIN_B[15:1]}, 16);
    @(negedge ring_clk);
    ring_shift  = 1'b1;
    ring_in     = MARGIN_B[0];
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_in     = 1'b0;
    ring_update = 1'b0;
    settle();
    probe_pass();
    ring_pulse_update();
    settle();
    probe_pass();

    // Update during a pass
    ring_write(MARGIN_A, 1'b1);
    settle();
    make_probe_query();
    push_query(24, PROBE_SCALE, 0, 0, PROBE_NEWEST, PROBE_SECOND_NEWEST);
    wait_pass_started();
    ring_write(MARGIN_B, 1'b1);
    wait_idle();
    settle();
    probe_pass();
    strict_config = 1'b0;
  endtask

  // ==========================================================================
  // Run: bound_edge
  // ==========================================================================

  // Block 0 has every code at 0, so its lower bound is 0 and it sets the
  // threshold to minus the margin. Blocks 2 and 3 have every code at -1, so
  // every row of their upper bound trees takes a pair sum of the query. The
  // margin puts their upper bound one unit below the threshold and then on
  // it, so a bound that is off in either direction changes the survivors.
  // The scale of 2^-7 keeps every token's weight above zero. The newest
  // blocks lie outside the window.
  localparam logic [15:0] EDGE_SCALE         = 16'h3800;
  localparam int          EDGE_LENGTH        = 32;
  localparam int          EDGE_NEWEST        = 5;
  localparam int          EDGE_SECOND_NEWEST = 127;

  function automatic void make_edge_query();
    for (int d = 0; d < 64; d++) make_q[d] = 8'(20 + d);
  endfunction

  task automatic edge_pass(int margin, string expected);
    int survivors [$];
    make_edge_query();
    pass_survivors(make_q, keys, valid, EDGE_LENGTH, EDGE_NEWEST, EDGE_SECOND_NEWEST, 16'(margin), 1'b1, survivors);
    if (list_text(survivors) != expected) begin
      fail($sformatf("edge survivors with margin %0d are %s, the test needs %s", margin, list_text(survivors), expected));
    end
    ring_write(16'(margin), 1'b1);
    settle();
    push_query(EDGE_LENGTH, EDGE_SCALE, 0, 0, EDGE_NEWEST, EDGE_SECOND_NEWEST);
    wait_idle();
  endtask

  task automatic run_bound_edge();
    logic [3:0] cmax [64];
    logic [3:0] cmin [64];
    int upper_first;
    int lower_first;
    int upper_edge;
    int lower_edge;
    int gap;
    reset_all();
    push_block(0, KIND_CODE, 0);
    push_block(2, KIND_CODE, -1);
    push_block(3, KIND_CODE, -1);
    wait_refill_done();

    // Margin that puts the threshold on their upper bound
    make_edge_query();
    block_summary(keys, 0, cmax, cmin);
    block_bounds(make_q, cmax, cmin, upper_first, lower_first);
    block_summary(keys, 2, cmax, cmin);
    block_bounds(make_q, cmax, cmin, upper_edge, lower_edge);
    gap = lower_first - upper_edge;
    if (gap < 1 || gap > 65535) fail($sformatf("edge gap %0d does not fit the margin", gap));

    strict_config = 1'b1;
    edge_pass(gap - 1, "{0}");
    edge_pass(gap, "{0 2 3}");
    strict_config = 1'b0;
  endtask

  // ==========================================================================
  // Run: reset_traffic
  // ==========================================================================

  task automatic background_traffic(int passes);
    for (int i = 0; i < passes; i++) begin
      make_random_query();
      push_query($urandom_range(512, 1), random_scale(100, 122), 0, 4);
    end
    for (int i = 0; i < 6; i++) push_block($urandom_range(127), KIND_CENTER, 0, 0, 2);
  endtask

  task automatic run_reset_traffic();
    reset_all();
    ring_write(16'($urandom_range(3000)), 1'b1);
    fill_blocks(0, 63, KIND_CENTER);
    wait_refill_done();
    settle();
    for (int round = 0; round < 3; round++) begin

      // Core reset alone, sources presenting through it
      ready_mode = 1;
      ready_percent = 60;
      background_traffic(4);
      wait_cycles($urandom_range(200, 20));
      for (int n = 0; n < 3000; n++) begin
        bit hit;
        case (round)
          0: hit = packet_open && pass_open;
          1: hit = query_count != 0 && refill_count != 0;
          default: hit = staged;
        endcase
        if (hit) break;
        @(posedge core_clk);
      end
      core_reset($urandom_range(8, 2));
      wait_idle();
      ready_mode = 0;
      fill_blocks(0, 31, KIND_CENTER);
      make_random_query();
      push_query($urandom_range(256, 1), random_scale(100, 122));
      wait_idle();

      // Ring reset alone during a transfer, then a ring access in the first
      // edge after the synchronizer releases
      background_traffic(3);
      fork
        ring_write(16'($urandom_range(3000)), 1'b1);
      join_none
      @(posedge ring_clk iff ring_update);
      wait_ring(1 + $urandom_range(5));
      ring_reset($urandom_range(5, 2));
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_shift_word({1'b1, 16'($urandom_range(3000))});
      ring_pulse_update();
      wait_idle();
      settle();
      strict_config = 1'b1;
      make_random_query();
      push_query(256, random_scale(100, 122));
      wait_idle();
      strict_config = 1'b0;
    end
  endtask

  // ==========================================================================
  // Run: reset_min
  // ==========================================================================

  // One trial: a check pass and a packet are in flight, a new configuration
  // word is updated, and a minimum-length reset lands a given number of
  // cycles after the update edge.
  task automatic reset_trial(int which, int offset, ref bit use_b);
    bit core_hit;
    core_hit = (which != 1);
    use_b = !use_b;
    ring_shift_word({1'b1, use_b ? MARGIN_B : MARGIN_A});

    // Random start state: a pass, a query load and a packet in flight
    make_probe_query();
    push_query(24, PROBE_SCALE, 0, 2, PROBE_NEWEST, PROBE_SECOND_NEWEST);
    make_random_query();
    push_query($urandom_range(64, 1), random_scale(100, 122), 0, 40);
    push_block(3 + $urandom_range(20), KIND_CENTER, 0, 0, 3);
    wait_cycles($urandom_range(60));
    fork
      ring_pulse_update();
      begin
        @(posedge ring_clk iff ring_update);
        case (which)
          0: begin
            wait_cycles(offset);
            core_reset(2);
          end
          1: begin
            wait_ring(offset);
            ring_reset(2);
          end
          default: begin
            int phase;
            wait_ring(offset);
            phase = $urandom_range(9000, 500);
            #(phase * 1ps);
            fork
              begin
                core_rst_n = 1'b0;
                #(2 * core_period_ps * 1ps);
                core_rst_n = 1'b1;
              end
              begin
                ring_rst_n = 1'b0;
                #(20ns);
                ring_rst_n = 1'b1;
              end
            join
          end
        endcase
      end
    join
    wait_idle();
    if (core_hit) fill_probe_blocks();
    settle();
    strict_config = 1'b1;
    probe_pass();
    strict_config = 1'b0;
  endtask

  task automatic run_reset_min();
    int core_offsets;
    int ring_offsets;
    bit use_b;
    if (!$value$plusargs("core_offsets=%d", core_offsets)) core_offsets = 100;
    if (!$value$plusargs("ring_offsets=%d", ring_offsets)) ring_offsets = 12;
    reset_all();
    fill_probe_blocks();
    wait_refill_done();
    check_probe_patterns();
    use_b = 1'b0;
    for (int offset = 0; offset < core_offsets; offset++) reset_trial(0, offset, use_b);
    for (int offset = 0; offset < ring_offsets; offset++) reset_trial(1, offset, use_b);
    for (int offset = 0; offset < ring_offsets; offset++) reset_trial(2, offset, use_b);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int d = 0; d < 64; d++) begin
      sign_pattern[d] = 1'b0;
      make_q[d] = '0;
      staged_q[d] = '0;
    end
    $display("INFO test %s, seed %0d, core period %0d ps", test_name, seed, core_period_ps);
    case (test_name)
      "workload":      run_workload();
      "random":        run_random();
      "corners":       run_corners();
      "framing":       run_framing();
      "dr1":           run_dr1();
      "config":        run_config();
      "bound_edge":    run_bound_edge();
      "reset_traffic": run_reset_traffic();
      "reset_min":     run_reset_min();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    if (pass_open || staged) fail("a pass or staged query is left at the end");
    $display("INFO %0d passes checked, %0d queries staged, %0d dropped, %0d packets well formed, %0d malformed",
             passes_done, queries_staged, queries_dropped, packets_good, packets_bad);
    $display("INFO %0d of %0d window tokens survived, %0d passes returned only zeros", tokens_total, window_total, zero_passes);
    $display("INFO core resets cut %0d passes, %0d packets and %0d queries; %0d passes had two configurations possible",
             passes_aborted, packets_aborted, queries_cut, passes_ambiguous);
    $display("INFO newest blocks: %0d queries as in a window that has not wrapped, %0d numbers inside the window, %0d outside",
             newest_unwrapped, newest_inside, newest_outside);
`ifdef SCORER_QUERY_CHECK
    $display("INFO %0d query beats 4 checked at the scorer's port", scorer_tail_checks);
    if (scorer_tail_checks == 0) fail("no query beat 4 reached the scorer's port");
`endif
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
