// ============================================================================
// slice_half.sv
// Eight lanes of a slice
// ============================================================================

module slice_half (
  input  logic               core_clock,
  input  logic               query_clock,
  input  logic               accumulator_clock,
  input  logic [63:0]        query_data,
  input  logic [3:0]         key_select,
  input  logic [255:0]       key_rows,
  input  logic [3:0]         value_select,
  input  logic [255:0]       value_rows,
  input  logic [15:0]        weight,
  input  logic [5:0]         shift,
  input  logic               clear,
  input  logic [2:0]         accumulator_index,
  output logic [127:0]       score_products,
  output logic signed [33:0] selected_accumulator
);

  // Rows arrive bank by bank, 64 bits per bank, lane j in bits 8j+7 : 8j
  logic [31:0]        lane_key_rows   [8];
  logic [31:0]        lane_value_rows [8];
  logic signed [33:0] accumulators    [8];

  // Lanes
  for (genvar j = 0; j < 8; j++) begin : gen_lane
    for (genvar k = 0; k < 4; k++) begin : gen_bank
      assign lane_key_rows[j][8*k +: 8]   = key_rows[64*k + 8*j +: 8];
      assign lane_value_rows[j][8*k +: 8] = value_rows[64*k + 8*j +: 8];
    end

    slice_lane u_lane (
      .core_clock        (core_clock),
      .query_clock       (query_clock),
      .accumulator_clock (accumulator_clock),
      .query_data        (query_data[8*j +: 8]),
      .key_select        (key_select),
      .key_rows          (lane_key_rows[j]),
      .value_select      (value_select),
      .value_rows        (lane_value_rows[j]),
      .weight            (weight),
      .shift             (shift),
      .clear             (clear),
      .score_product     (score_products[16*j +: 16]),
      .accumulator       (accumulators[j])
    );
  end

  // Accumulator read for normalization
  assign selected_accumulator = accumulators[accumulator_index];

endmodule
