// ============================================================================
// top_softmax.sv
// Score sum, scaling and online softmax weight pipeline
// ============================================================================

module top_softmax
  import attn_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     rst_n,

  input  logic                                     start,
  input  logic [15:0]                              scale,

  input  logic                                     token_valid,
  input  logic                                     token_first,
  input  logic                                     pass_end,
  input  logic [SLICES-1:0][PARTIAL_WIDTH-1:0]     ps_data,

  output logic                                     wt_valid,
  output logic [WEIGHT_WIDTH-1:0]                  wt_weight,
  output logic [SHIFT_WIDTH-1:0]                   wt_shift,
  output logic                                     sum_final,
  output logic [SUM_WIDTH-1:0]                     sum
);

  localparam int MARK_STAGES   = TOP_SCORE_LATENCY + 1;
  localparam int PRODUCT_WIDTH = 30;
  localparam int WIDE_WIDTH    = PRODUCT_WIDTH + 24;
  localparam int LEVEL_WIDTH   = 17;

  // ==========================================================================
  // Pass scale
  // ==========================================================================

  logic               scale_sign;
  logic               scale_zero;
  logic [6:0]         mantissa;
  logic [7:0]         multiplier;
  logic [5:0]         scale_shift;
  logic [7:0]         exponent;
  logic signed [9:0]  shift_amount;

  // x is formed as (P * 2^24) >>> (24 - h), with h = e - 126, clamped to
  // the range in which the 54-bit shift is exact or saturates.
  assign exponent     = (scale[14:7] == 8'd255) ? 8'd254 : scale[14:7];
  assign shift_amount = 10'sd150 - $signed({2'b00, exponent});

  // The implicit leading one is a constant, not a register bit, so that
  // synthesis has no register bit to fold into a constant.
  assign multiplier = {1'b1, mantissa};

  always_ff @(posedge core_clk) begin
    if (start) begin
      scale_sign <= scale[15];
      scale_zero <= (scale[14:7] == 8'd0);
      mantissa   <= scale[6:0];
      if (shift_amount < 10'sd0) begin
        scale_shift <= 6'd0;
      end else if (shift_amount > 10'sd55) begin
        scale_shift <= 6'd55;
      end else begin
        scale_shift <= shift_amount[5:0];
      end
    end
  end

  // ==========================================================================
  // Token marks
  // ==========================================================================

  // The broadcast register is one cycle ahead of the slice input register,
  // so the marks are delayed by TOP_SCORE_LATENCY + 1 to meet the scores.
  logic [MARK_STAGES-1:0] mark_valid;
  logic [MARK_STAGES-1:0] mark_first;
  logic [MARK_STAGES-1:0] mark_end;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
      mark_first <= '0;
      mark_end   <= '0;
    end else begin
      mark_valid <= {mark_valid[MARK_STAGES-2:0], token_valid};
      mark_first <= {mark_first[MARK_STAGES-2:0], token_first};
      mark_end   <= {mark_end[MARK_STAGES-2:0], pass_end};
    end
  end

  // Stage tags, index k marks the register after stage k
  logic [4:0] stage_valid;
  logic [3:0] stage_first;
  logic [4:0] stage_end;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_end   <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], mark_valid[MARK_STAGES-1]};
      stage_first <= {stage_first[2:0], mark_first[MARK_STAGES-1]};
      stage_end   <= {stage_end[3:0], mark_end[MARK_STAGES-1]};
    end
  end

  // ==========================================================================
  // Stage 0, score sum with the scale sign
  // ==========================================================================

  logic [SLICES-1:0][PARTIAL_WIDTH-1:0] partial;
  logic signed [SCORE_WIDTH-1:0]        signed_score;
  logic signed [SCORE_WIDTH-1:0]        score;

  always_ff @(posedge core_clk) begin
    partial <= ps_data;
  end

  // -s is the sum of the inverted partial scores plus 4
  always_comb begin
    signed_score = SCORE_WIDTH'({scale_sign, 2'b00});
    for (int i = 0; i < SLICES; i++) begin
      signed_score = signed_score
                   + (SCORE_WIDTH'($signed(partial[i])) ^ {SCORE_WIDTH{scale_sign}});
    end
  end

  always_ff @(posedge core_clk) begin
    score <= signed_score;
  end

  // ==========================================================================
  // Stage 1, product halves
  // ==========================================================================

  logic signed [25:0] product_low;
  logic signed [25:0] product_high;

  always_ff @(posedge core_clk) begin
    product_low  <= 26'(score) * 26'($signed({1'b0, multiplier[3:0]}));
    product_high <= 26'(score) * 26'($signed({1'b0, multiplier[7:4]}));
  end

  // ==========================================================================
  // Stage 2, product, shift and saturation
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [WIDE_WIDTH-1:0]    wide;
  logic signed [WIDE_WIDTH-1:0]    shifted;
  logic [WIDE_WIDTH-24:0]          upper;
  logic signed [23:0]              scaled;
  logic signed [23:0]              level;

  assign product = (PRODUCT_WIDTH'(product_high) <<< 4) + PRODUCT_WIDTH'(product_low);
  assign wide    = {product, 24'd0};
  assign shifted = wide >>> scale_shift;
  assign upper   = shifted[WIDE_WIDTH-1:23];

  always_comb begin
    if (scale_zero) begin
      scaled = '0;
    end else if (upper == '0 || upper == '1) begin
      scaled = shifted[23:0];
    end else if (upper[WIDE_WIDTH-24]) begin
      scaled = 24'sh800000;
    end else begin
      scaled = 24'sh7fffff;
    end
  end

  always_ff @(posedge core_clk) begin
    level <= scaled;
  end

  // ==========================================================================
  // Stage 3, running maximum and exponent polynomial
  // ==========================================================================

  logic signed [LEVEL_WIDTH-1:0] maximum;
  logic signed [15:0]            level_floor;
  logic                          round_up;
  logic signed [LEVEL_WIDTH-1:0] level_ceiling;
  logic signed [LEVEL_WIDTH:0]   below;
  logic                          raise;
  logic                          update;
  logic [7:0]                    fraction;
  logic [14:0]                   slope;

  logic                          update_3;
  logic                          round_up_3;
  logic signed [LEVEL_WIDTH:0]   below_3;
  logic [7:0]                    fraction_3;
  logic [14:0]                   slope_3;

  assign level_floor   = level[23:8];
  assign round_up      = (level[7:0] != 8'd0);
  assign level_ceiling = LEVEL_WIDTH'(level_floor) + LEVEL_WIDTH'({1'b0, round_up});
  assign below         = (LEVEL_WIDTH+1)'(maximum) - (LEVEL_WIDTH+1)'(level_floor);
  assign raise         = round_up ? (below <= 0) : (below < 0);
  assign update        = stage_valid[2] & (stage_first[2] | raise);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      maximum <= '0;
    end else if (update) begin
      maximum <= level_ceiling;
    end
  end

  // The fraction of y equals that of x, because 256*M has no fraction
  assign fraction = level[7:0];
  assign slope    = 15'((32'd11244 * fraction + 32'd5510144) >> 8);

  always_ff @(posedge core_clk) begin
    update_3   <= update;
    round_up_3 <= round_up;
    below_3    <= below;
    fraction_3 <= fraction;
    slope_3    <= slope;
  end

  // ==========================================================================
  // Stage 4, shifts and polynomial product halves
  // ==========================================================================

  logic signed [LEVEL_WIDTH:0] rise;
  logic [SHIFT_WIDTH-1:0]      shift_4;
  logic [4:0]                  drop_4;
  logic [18:0]                 curve_low_4;
  logic [18:0]                 curve_high_4;

  assign rise = (LEVEL_WIDTH+1)'({1'b0, round_up_3}) - below_3;

  always_ff @(posedge core_clk) begin
    if (!update_3 || stage_first[3]) begin
      shift_4 <= '0;
    end else if (rise > 63) begin
      shift_4 <= 6'd63;
    end else begin
      shift_4 <= rise[SHIFT_WIDTH-1:0];
    end

    if (update_3) begin
      drop_4 <= {4'd0, round_up_3};
    end else if (below_3 > 15) begin
      drop_4 <= 5'd16;
    end else begin
      drop_4 <= below_3[4:0];
    end

    curve_low_4  <= 19'(fraction_3[3:0]) * 19'(slope_3);
    curve_high_4 <= 19'(fraction_3[7:4]) * 19'(slope_3);
  end

  // ==========================================================================
  // Stage 5, weight
  // ==========================================================================

  logic [22:0]             curve;
  logic [WEIGHT_WIDTH-1:0] exponential;

  assign curve       = (23'(curve_high_4) << 4) + 23'(curve_low_4);
  assign exponential = 16'h8000 | 16'(curve >> 8);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wt_valid  <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      wt_valid  <= stage_valid[4];
      sum_final <= stage_end[4];
    end
  end

  always_ff @(posedge core_clk) begin
    wt_weight <= drop_4[4] ? '0 : (exponential >> drop_4[3:0]);
    wt_shift  <= shift_4;
  end

  // ==========================================================================
  // Running sum
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (start) begin
      sum <= '0;
    end else if (wt_valid) begin
      sum <= (sum >> wt_shift) + SUM_WIDTH'(wt_weight);
    end
  end

endmodule
