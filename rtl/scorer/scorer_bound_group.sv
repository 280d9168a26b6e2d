// ============================================================================
// scorer_bound_group.sv
// Partial bound of eight dimensions in carry-save form
// ============================================================================

// Each pair of dimensions and each code bit plane gives one row, chosen from
// zero, either query element or their precomputed sum. Rows are stored with
// their sign bit inverted (the plane of weight -8 fully inverted) so that all
// of them are non-negative. The query offsets remove the constant that this
// adds, 3832 per pair.
module scorer_bound_group (
  input  logic [63:0] query,
  input  logic [35:0] pair_sum,
  input  logic [31:0] code,
  output logic [14:0] sum,
  output logic [14:0] carry
);

  logic [16*15-1:0] rows;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic [8:0] first_value;
    logic [8:0] second_value;

    assign first_value  = {query[16*k+7], query[16*k +: 8]};
    assign second_value = {query[16*k+15], query[16*k+8 +: 8]};

    for (genvar j = 0; j < 4; j++) begin : g_plane
      logic       first_bit;
      logic       second_bit;
      logic       select_first;
      logic       select_second;
      logic       select_both;
      logic [8:0] row;
      logic [8:0] biased;

      assign first_bit  = code[8*k+j];
      assign second_bit = code[8*k+4+j];

      // Row select
      assign select_first  = first_bit & ~second_bit;
      assign select_second = ~first_bit & second_bit;
      assign select_both   = first_bit & second_bit;
      assign row = ({9{select_first}} & first_value) | ({9{select_second}} & second_value) | ({9{select_both}} & pair_sum[9*k +: 9]);

      // Bias to a non-negative row
      if (j == 3) begin : g_negative
        assign biased = {row[8], ~row[7:0]};
      end else begin : g_positive
        assign biased = {~row[8], row[7:0]};
      end

      assign rows[(4*k+j)*15 +: 15] = {6'd0, biased} << j;
    end
  end

  scorer_compressor_tree #(
    .WIDTH (15)
  ) u_tree (
    .operands (rows),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
