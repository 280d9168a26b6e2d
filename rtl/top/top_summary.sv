// ============================================================================
// top_summary.sv
// Block summary builder, summary slot and credit
// ============================================================================

module top_summary
  import attn_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_even,
  input  logic                   write_odd,
  input  logic                   write_value,
  input  logic [2:0]             write_offset,
  input  logic [DIMS/2-1:0][3:0] write_codes,

  input  logic                   summary_ready,
  input  logic [BLOCK_WIDTH-1:0] packet_block,
  input  logic                   first_ready,
  input  logic [BLOCK_WIDTH-1:0] first_block,
  output logic                   slot_free_next,
  output logic                   summary_pending,

  output logic                   sum_valid,
  output logic                   sum_last,
  output logic [BLOCK_WIDTH-1:0] sum_block,
  output logic [127:0]           sum_data,
  input  logic                   sum_credit
);

  localparam int HALF_DIMS = DIMS / 2;

  logic                            key_write;
  logic                            first_token;
  logic [HALF_DIMS-1:0][3:0]       max_low;
  logic [HALF_DIMS-1:0][3:0]       max_high;
  logic [HALF_DIMS-1:0][3:0]       min_low;
  logic [HALF_DIMS-1:0][3:0]       min_high;
  logic [HALF_DIMS-1:0][3:0]       max_next;
  logic [HALF_DIMS-1:0][3:0]       min_next;

  logic                            low_clock;
  logic                            high_clock;
  logic                            slot_clock;
  logic [3:0][127:0]               slot;
  logic                            slot_full;
  logic                            sending;
  logic [1:0]                      send_beat;
  logic                            credit;
  logic                            credit_returned;
  logic                            drop;
  logic                            send_start;
  logic                            send_done;

  // Running code bounds
  // Even key beats carry dimensions 0 to 31 and odd ones 32 to 63, so one
  // set of comparators serves both halves.
  assign key_write   = (write_even | write_odd) & ~write_value;
  assign first_token = (write_offset == 3'd0);

  for (genvar j = 0; j < HALF_DIMS; j++) begin : g_dim
    logic signed [3:0] code;
    logic signed [3:0] max_old;
    logic signed [3:0] min_old;

    assign code    = write_codes[j];
    assign max_old = write_odd ? max_high[j] : max_low[j];
    assign min_old = write_odd ? min_high[j] : min_low[j];

    assign max_next[j] = (first_token || code > max_old) ? code : max_old;
    assign min_next[j] = (first_token || code < min_old) ? code : min_old;
  end

  clock_gate u_low_gate (
    .clock       (core_clk),
    .enable      (key_write & write_even),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  clock_gate u_high_gate (
    .clock       (core_clk),
    .enable      (key_write & write_odd),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  always_ff @(posedge low_clock) begin
    max_low <= max_next;
    min_low <= min_next;
  end

  always_ff @(posedge high_clock) begin
    max_high <= max_next;
    min_high <= min_next;
  end

  // Summary slot
  // A first beat that opens a packet for the slot's block drops the slot
  // before its transfer starts, so only the newest packet can validate it.
  assign drop       = first_ready & slot_full & ~sending & (first_block == sum_block);
  assign send_start = slot_full & ~sending & credit & ~drop;
  assign send_done  = sending & (send_beat == 2'd3);

  assign slot_free_next  = ~summary_ready & ~(slot_full & ~drop & ~send_done);
  assign summary_pending = slot_full | summary_ready | ~credit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_full       <= 1'b0;
      sending         <= 1'b0;
      send_beat       <= '0;
      sum_last        <= 1'b0;
      credit          <= 1'b1;
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= sum_credit;

      if (summary_ready) begin
        slot_full <= 1'b1;
      end else if (drop | send_done) begin
        slot_full <= 1'b0;
      end

      if (send_start) begin
        sending <= 1'b1;
      end else if (send_done) begin
        sending <= 1'b0;
      end

      if (sending) begin
        send_beat <= send_beat + 2'd1;
      end
      sum_last <= sending & (send_beat == 2'd2);

      if (send_start) begin
        credit <= 1'b0;
      end else if (credit_returned) begin
        credit <= 1'b1;
      end
    end
  end

  clock_gate u_slot_gate (
    .clock       (core_clk),
    .enable      (summary_ready),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot <= {min_high, min_low, max_high, max_low};
  end

  always_ff @(posedge core_clk) begin
    if (summary_ready) begin
      sum_block <= packet_block;
    end
  end

  assign sum_valid = sending;
  assign sum_data  = slot[send_beat];

endmodule
