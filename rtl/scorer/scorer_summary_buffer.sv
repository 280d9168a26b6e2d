// ============================================================================
// scorer_summary_buffer.sv
// Summary buffer with write request and cancellation
// ============================================================================

module scorer_summary_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [6:0]   beat_block,
  input  logic [127:0] beat_data,
  input  logic         open_valid,
  input  logic [6:0]   open_block,
  input  logic         load_scan,
  output logic         load_write,
  output logic [6:0]   block,
  output logic [255:0] code_max,
  output logic [255:0] code_min,
  output logic         sum_credit
);

  logic [1:0] beat_index;
  logic       occupied;
  logic       complete;
  logic       cancelled;
  logic       writing;
  logic       cancel_hit;
  logic       release_buffer;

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

  // Beats, cmax of dimensions 0 to 63 then cmin
  always_ff @(posedge clock) begin
    if (beat_valid) begin
      block <= beat_block;
      case (beat_index)
        2'd0:    code_max[127:0]   <= beat_data;
        2'd1:    code_max[255:128] <= beat_data;
        2'd2:    code_min[127:0]   <= beat_data;
        default: code_min[255:128] <= beat_data;
      endcase
    end
  end

endmodule
