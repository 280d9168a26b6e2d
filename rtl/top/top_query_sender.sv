// ============================================================================
// top_query_sender.sv
// Query beats to the scorer and slices
// ============================================================================

module top_query_sender (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [3:0][127:0] staged_beat,
  input  logic [40:0]       staged_tail,
  output logic              release_query,

  output logic              scorer_valid,
  output logic              scorer_last,
  output logic [3:0]        slice_valid,
  output logic [127:0]      beat_data
);

  logic       sending;
  logic [2:0] beat_index;
  logic [2:0] send_index;

  assign send_index    = start ? 3'd0 : beat_index;
  assign release_query = sending & (beat_index == 3'd5);

  // Beat sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sending      <= 1'b0;
      beat_index   <= '0;
      scorer_valid <= 1'b0;
      scorer_last  <= 1'b0;
      slice_valid  <= '0;
    end else begin
      if (start) begin
        sending <= 1'b1;
      end else if (release_query) begin
        sending <= 1'b0;
      end

      if (start | (sending & (beat_index != 3'd5))) begin
        beat_index   <= send_index + 3'd1;
        scorer_valid <= 1'b1;
        scorer_last  <= (send_index == 3'd4);
        for (int i = 0; i < 4; i++) begin
          slice_valid[i] <= (send_index == 3'(i));
        end
      end else begin
        beat_index   <= '0;
        scorer_valid <= 1'b0;
        scorer_last  <= 1'b0;
        slice_valid  <= '0;
      end
    end
  end

  // Beat data
  always_ff @(posedge core_clk) begin
    if (send_index == 3'd4) begin
      beat_data <= {87'd0, staged_tail};
    end else begin
      beat_data <= staged_beat[send_index[1:0]];
    end
  end

endmodule
