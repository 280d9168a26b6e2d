// ============================================================================
// scorer_summary_buffer.sv
// Summary buffer with write request and cancellation
// ============================================================================

module scorer_summary_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [6:0]   beat_block,
  input  logic [127:0] beat_data,
  input  logic         open_valid,
  input  logic [6:0]   open_block,
  input  logic         load_scan,
  output logic         load_write,
  output logic [6:0]   block,
  output logic [255:0] code_max_even,
  output logic [255:0] code_min_even,
  output logic [255:0] code_max_odd,
  output logic [255:0] code_min_odd,
  output logic         sum_credit
);

  logic [1:0] beat_index;
  logic       occupied;
  logic       complete;
  logic       cancelled;
  logic       writing;
  logic       cancel_hit;
  logic       release_buffer;
  logic [3:0] beat_write;

  // A packet opened for the block of a held or arriving summary
  assign cancel_hit = open_valid & ((occupied & (open_block == block)) | (beat_valid & (open_block == beat_block)));

  assign load_write = complete & ~writing & ~cancel_hit & ~load_scan;

  assign release_buffer = writing | (complete & cancel_hit) | (beat_valid & beat_last & (cancelled | cancel_hit));

  // Buffer state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_index <= 2'd0;
      occupied   <= 1'b0;
      complete   <= 1'b0;
      cancelled  <= 1'b0;
      writing    <= 1'b0;
      sum_credit <= 1'b0;
    end else begin
      sum_credit <= release_buffer;
      if (beat_valid) begin
        beat_index <= beat_last ? 2'd0 : beat_index + 2'd1;
      end
      if (release_buffer) begin
        occupied  <= 1'b0;
        complete  <= 1'b0;
        cancelled <= 1'b0;
        writing   <= 1'b0;
      end else begin
        if (beat_valid) begin
          occupied <= 1'b1;
          complete <= beat_last;
        end
        if (cancel_hit) begin
          cancelled <= 1'b1;
        end
        if (load_write) begin
          writing <= 1'b1;
        end
      end
    end
  end

  // Block number
  always_ff @(posedge clock) begin
    if (beat_valid) begin
      block <= beat_block;
    end
  end

  // Data copies, one beside each macro parity
  for (genvar i = 0; i < 4; i++) begin : g_beat
    assign beat_write[i] = beat_valid & (beat_index == i);
  end

  scorer_summary_data u_data_even (
    .clock      (clock),
    .scan_en    (scan_en),
    .beat_write (beat_write),
    .beat_data  (beat_data),
    .code_max   (code_max_even),
    .code_min   (code_min_even)
  );

  scorer_summary_data u_data_odd (
    .clock      (clock),
    .scan_en    (scan_en),
    .beat_write (beat_write),
    .beat_data  (beat_data),
    .code_max   (code_max_odd),
    .code_min   (code_min_odd)
  );

endmodule
