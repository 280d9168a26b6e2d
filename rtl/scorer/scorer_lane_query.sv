// ============================================================================
// scorer_lane_query.sv
// Query register and pair sums of one lane
// ============================================================================

module scorer_lane_query (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic [511:0] query,
  output logic [287:0] pair_sum
);

  logic [1:0]  beat_index;
  logic [3:0]  segment_enable;
  logic [3:0]  segment_clock;
  logic [71:0] beat_pair_sum;

  // Beat count
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_index <= 2'd0;
    end else if (beat_valid) begin
      beat_index <= beat_last ? 2'd0 : beat_index + 2'd1;
    end
  end

  // Pair sums of the beat
  for (genvar k = 0; k < 8; k++) begin : g_pair
    assign beat_pair_sum[9*k +: 9] = {beat_data[16*k+7], beat_data[16*k +: 8]} + {beat_data[16*k+15], beat_data[16*k+8 +: 8]};
  end

  // Query segments, one clock gate per beat
  for (genvar i = 0; i < 4; i++) begin : g_segment
    assign segment_enable[i] = beat_valid & ~beat_last & (beat_index == i);

    clock_gate u_gate (
      .clock       (clock),
      .enable      (segment_enable[i]),
      .test_enable (scan_en),
      .gated_clock (segment_clock[i])
    );

    logic [127:0] segment_query;
    logic [71:0]  segment_pair_sum;

    always_ff @(posedge segment_clock[i]) begin
      segment_query    <= beat_data;
      segment_pair_sum <= beat_pair_sum;
    end

    assign query[128*i +: 128]  = segment_query;
    assign pair_sum[72*i +: 72] = segment_pair_sum;
  end

endmodule
