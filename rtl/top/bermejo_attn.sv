// ============================================================================
// bermejo_attn.sv
// Block-sparse decode attention unit, top level
// ============================================================================

module bermejo_attn
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic [127:0] query_data,
  input  logic         query_last,

  input  logic         refill_tvalid,
  output logic         refill_tready,
  input  logic [255:0] refill_tdata,
  input  logic         refill_tlast,
  input  logic [6:0]   refill_tdest,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,
  output logic         result_last,

  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_n;
  logic partition_rst_n;
  logic rst_n;
  logic ring_logic_rst_n;

  top_reset u_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_sync_n      (core_sync_n),
    .partition_rst_n  (partition_rst_n),
    .core_logic_rst_n (rst_n),
    .ring_logic_rst_n (ring_logic_rst_n)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                    config_request;
  logic [CONFIG_WIDTH-1:0] config_shadow;
  logic                    config_acknowledge;
  logic                    config_reload;
  logic                    config_arrived;
  logic [MARGIN_WIDTH-1:0] cfg_margin;
  logic                    cfg_skip_enable;
  logic                    start;

  top_config_ring u_config_ring (
    .ring_clk    (ring_clk),
    .rst_n       (ring_logic_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .acknowledge (config_acknowledge),
    .reload      (config_reload),
    .request     (config_request),
    .shadow      (config_shadow)
  );

  top_config_receiver u_config_receiver (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .request        (config_request),
    .shadow         (config_shadow),
    .acknowledge    (config_acknowledge),
    .reload         (config_reload),
    .start          (start),
    .config_arrived (config_arrived),
    .margin         (cfg_margin),
    .skip_enable    (cfg_skip_enable)
  );

  // ==========================================================================
  // Query loader and pass control
  // ==========================================================================

  logic              loader_ready;
  logic              release_query;
  logic              staged;
  logic [3:0][127:0] staged_beat;
  logic [40:0]       staged_tail;
  logic              packet_busy;
  logic              summary_pending;
  logic              result_done;
  logic              refill_hold;

  top_query_loader u_query_loader (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .query_valid   (query_valid),
    .query_data    (query_data),
    .query_last    (query_last),
    .ready         (loader_ready),
    .release_query (release_query),
    .staged        (staged),
    .staged_beat   (staged_beat),
    .staged_tail   (staged_tail)
  );

  assign query_ready = loader_ready & core_sync_n;

  top_pass_control u_pass_control (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .staged          (staged),
    .config_arrived  (config_arrived),
    .packet_busy     (packet_busy),
    .summary_pending (summary_pending),
    .result_done     (result_done),
    .start           (start),
    .refill_hold     (refill_hold)
  );

  // ==========================================================================
  // Query beats to the partitions
  // ==========================================================================

  logic         qry_scorer_valid;
  logic         qry_last;
  logic [3:0]   qry_slice_valid;
  logic [127:0] qry_data;

  top_query_sender u_query_sender (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .start         (start),
    .staged_beat   (staged_beat),
    .staged_tail   (staged_tail),
    .release_query (release_query),
    .scorer_valid  (qry_scorer_valid),
    .scorer_last   (qry_last),
    .slice_valid   (qry_slice_valid),
    .beat_data     (qry_data)
  );

  // ==========================================================================
  // Refill and block summaries
  // ==========================================================================

  logic                   refill_ready;
  logic [BANKS-1:0]       bnk_busy;
  logic                   slot_free_next;
  logic                   first_ready;
  logic [BLOCK_WIDTH-1:0] first_block;
  logic                   summary_ready;
  logic [BLOCK_WIDTH-1:0] packet_block;
  logic                   wr_even;
  logic                   wr_odd;
  logic                   wr_value;
  logic [TOKEN_WIDTH-1:0] wr_token;
  logic [255:0]           wr_data;
  logic                   blk_valid;
  logic [BLOCK_WIDTH-1:0] blk_block;
  logic                   sum_valid;
  logic                   sum_last;
  logic [BLOCK_WIDTH-1:0] sum_block;
  logic [127:0]           sum_data;
  logic                   sum_credit;

  top_refill_control u_refill_control (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .refill_tvalid  (refill_tvalid),
    .refill_tdata   (refill_tdata),
    .refill_tlast   (refill_tlast),
    .refill_tdest   (refill_tdest),
    .ready          (refill_ready),
    .refill_hold    (refill_hold),
    .bank_busy      (bnk_busy),
    .slot_free_next (slot_free_next),
    .packet_busy    (packet_busy),
    .first_ready    (first_ready),
    .first_block    (first_block),
    .summary_ready  (summary_ready),
    .packet_block   (packet_block),
    .write_even     (wr_even),
    .write_odd      (wr_odd),
    .write_value    (wr_value),
    .write_token    (wr_token),
    .write_data     (wr_data),
    .open_valid     (blk_valid),
    .open_block     (blk_block)
  );

  assign refill_tready = refill_ready & core_sync_n;

  // Key codes, the upper nibble of each key byte
  logic [DIMS/2-1:0][3:0] wr_codes;

  for (genvar j = 0; j < DIMS / 2; j++) begin : g_code
    assign wr_codes[j] = wr_data[8*j+4 +: 4];
  end

  top_summary u_summary (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_even      (wr_even),
    .write_odd       (wr_odd),
    .write_value     (wr_value),
    .write_offset    (wr_token[2:0]),
    .write_codes     (wr_codes),
    .summary_ready   (summary_ready),
    .packet_block    (packet_block),
    .first_ready     (first_ready),
    .first_block     (first_block),
    .slot_free_next  (slot_free_next),
    .summary_pending (summary_pending),
    .sum_valid       (sum_valid),
    .sum_last        (sum_last),
    .sum_block       (sum_block),
    .sum_data        (sum_data),
    .sum_credit      (sum_credit)
  );

  // ==========================================================================
  // Scorer
  // ==========================================================================

  // Scorer scan inputs
  // Scan insertion puts the top's own segment of each chain ahead of the
  // scorer. Held low outside shift, the last flop of that segment does not
  // toggle the scorer's scan inputs in functional operation.
  logic [7:0]             scorer_scan_in;
  logic [7:0]             scorer_scan_out;
  logic                   iss_valid;
  logic [TOKEN_WIDTH-1:0] iss_token;
  logic                   iss_first;
  logic                   iss_end;

  assign scorer_scan_in = scan_in[7:0] & {8{scan_en}};

  attn_scorer u_scorer (
    .core_clk        (core_clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scorer_scan_in),
    .scan_out        (scorer_scan_out),
    .qry_valid       (qry_scorer_valid),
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

  // ==========================================================================
  // Issue broadcast and softmax
  // ==========================================================================

  logic                                 token_valid;
  logic [TOKEN_WIDTH-1:0]               token;
  logic                                 token_first;
  logic                                 pass_end;
  logic [SLICES-1:0][PARTIAL_WIDTH-1:0] ps_data;
  logic                                 wt_valid;
  logic [WEIGHT_WIDTH-1:0]              wt_weight;
  logic [SHIFT_WIDTH-1:0]               wt_shift;
  logic                                 sum_final;
  logic [SUM_WIDTH-1:0]                 sum;
  logic                                 nrm_valid;
  logic [RECIP_WIDTH-1:0]               nrm_recip;

  top_issue_broadcast u_issue_broadcast (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .iss_valid   (iss_valid),
    .iss_token   (iss_token),
    .iss_first   (iss_first),
    .iss_end     (iss_end),
    .token_valid (token_valid),
    .token       (token),
    .token_first (token_first),
    .pass_end    (pass_end)
  );

  top_softmax u_softmax (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .start       (start),
    .scale       (staged_tail[15:0]),
    .token_valid (token_valid),
    .token_first (token_first),
    .pass_end    (pass_end),
    .ps_data     (ps_data),
    .wt_valid    (wt_valid),
    .wt_weight   (wt_weight),
    .wt_shift    (wt_shift),
    .sum_final   (sum_final),
    .sum         (sum)
  );

  top_reciprocal u_reciprocal (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .sum_final (sum_final),
    .sum       (sum),
    .nrm_valid (nrm_valid),
    .nrm_recip (nrm_recip)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Even refill beats go to slices 0 and 1, odd ones to slices 2 and 3
  logic [SLICES-1:0]            slice_wr_valid;
  logic [SLICES-1:0][127:0]     slice_wr_data;
  logic [SLICES-1:0]            res_valid;
  logic [SLICES-1:0][31:0]      res_data;
  logic [SLICES-1:0][7:0]       slice_scan_out;

  assign slice_wr_valid = {wr_odd, wr_odd, wr_even, wr_even};
  assign slice_wr_data  = {wr_data[255:128], wr_data[127:0], wr_data[255:128], wr_data[127:0]};

  attn_slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scorer_scan_out),
    .scan_out  (slice_scan_out[0]),
    .qry_valid (qry_slice_valid[0]),
    .qry_data  (qry_data),
    .iss_valid (token_valid),
    .iss_token (token),
    .wr_valid  (slice_wr_valid[0]),
    .wr_value  (wr_value),
    .wr_token  (wr_token),
    .wr_data   (slice_wr_data[0]),
    .ps_data   (ps_data[0]),
    .wt_valid  (wt_valid),
    .wt_weight (wt_weight),
    .wt_shift  (wt_shift),
    .nrm_valid (nrm_valid),
    .nrm_recip (nrm_recip),
    .res_valid (res_valid[0]),
    .res_data  (res_data[0])
  );

  attn_slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_out[0]),
    .scan_out  (slice_scan_out[1]),
    .qry_valid (qry_slice_valid[1]),
    .qry_data  (qry_data),
    .iss_valid (token_valid),
    .iss_token (token),
    .wr_valid  (slice_wr_valid[1]),
    .wr_value  (wr_value),
    .wr_token  (wr_token),
    .wr_data   (slice_wr_data[1]),
    .ps_data   (ps_data[1]),
    .wt_valid  (wt_valid),
    .wt_weight (wt_weight),
    .wt_shift  (wt_shift),
    .nrm_valid (nrm_valid),
    .nrm_recip (nrm_recip),
    .res_valid (res_valid[1]),
    .res_data  (res_data[1])
  );

  attn_slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_out[1]),
    .scan_out  (slice_scan_out[2]),
    .qry_valid (qry_slice_valid[2]),
    .qry_data  (qry_data),
    .iss_valid (token_valid),
    .iss_token (token),
    .wr_valid  (slice_wr_valid[2]),
    .wr_value  (wr_value),
    .wr_token  (wr_token),
    .wr_data   (slice_wr_data[2]),
    .ps_data   (ps_data[2]),
    .wt_valid  (wt_valid),
    .wt_weight (wt_weight),
    .wt_shift  (wt_shift),
    .nrm_valid (nrm_valid),
    .nrm_recip (nrm_recip),
    .res_valid (res_valid[2]),
    .res_data  (res_data[2])
  );

  attn_slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_out[2]),
    .scan_out  (slice_scan_out[3]),
    .qry_valid (qry_slice_valid[3]),
    .qry_data  (qry_data),
    .iss_valid (token_valid),
    .iss_token (token),
    .wr_valid  (slice_wr_valid[3]),
    .wr_value  (wr_value),
    .wr_token  (wr_token),
    .wr_data   (slice_wr_data[3]),
    .ps_data   (ps_data[3]),
    .wt_valid  (wt_valid),
    .wt_weight (wt_weight),
    .wt_shift  (wt_shift),
    .nrm_valid (nrm_valid),
    .nrm_recip (nrm_recip),
    .res_valid (res_valid[3]),
    .res_data  (res_data[3])
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  logic result_offer;

  top_result u_result (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .result_valid (result_offer),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_done  (result_done)
  );

  assign result_valid = result_offer & core_sync_n;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chain 8 on ring_clk is filled by scan insertion
  assign scan_out = {1'b0, slice_scan_out[3]};

endmodule
