// ============================================================================
// slice_normalize.sv
// Accumulator normalization to BF16 results
// ============================================================================

module slice_normalize (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [26:0] recip,
  input  logic [33:0] west_accumulator,
  input  logic [33:0] east_accumulator,
  output logic [2:0]  accumulator_index,
  output logic        result_valid,
  output logic [31:0] result_data
);

  logic        active;
  logic [3:0]  dimension;
  logic [33:0] selected;

  logic [4:0]  recip_leading;
  logic        recip_zero;
  logic [4:0]  recip_position;
  logic [11:0] recip_mantissa;

  logic        select_valid;
  logic        select_odd;
  logic        select_negative;
  logic [33:0] select_magnitude;

  logic [5:0]  magnitude_leading;

  logic        mantissa_valid;
  logic        mantissa_odd;
  logic        mantissa_negative;
  logic        mantissa_zero;
  logic [5:0]  mantissa_position;
  logic [11:0] mantissa;

  logic        product_valid;
  logic        product_odd;
  logic        product_negative;
  logic        product_zero;
  logic [7:0]  product_exponent;
  logic [8:0]  product;

  logic [7:0]  exponent;
  logic [6:0]  fraction;
  logic [15:0] converted;
  logic [15:0] even_result;

  // Dimension sequence
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active    <= 1'b0;
      dimension <= '0;
    end else if (start) begin
      active    <= 1'b1;
      dimension <= '0;
    end else if (active) begin
      dimension <= dimension + 4'd1;
      if (dimension == 4'd15) begin
        active <= 1'b0;
      end
    end
  end

  assign accumulator_index = dimension[2:0];

  // Reciprocal mantissa, once per normalization
  always_comb begin
    recip_leading = '0;
    for (int b = 1; b < 27; b++) begin
      if (recip[b]) begin
        recip_leading = 5'(b);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      recip_zero     <= (recip == '0);
      recip_position <= recip_leading;
      recip_mantissa <= 12'({recip, 11'd0} >> recip_leading);
    end
  end

  // Accumulator magnitude
  assign selected = dimension[3] ? east_accumulator : west_accumulator;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= active;
    end
  end

  always_ff @(posedge clock) begin
    select_odd       <= dimension[0];
    select_negative  <= selected[33];
    select_magnitude <= selected[33] ? -selected : selected;
  end

  // Accumulator mantissa
  always_comb begin
    magnitude_leading = '0;
    for (int b = 1; b < 34; b++) begin
      if (select_magnitude[b]) begin
        magnitude_leading = 6'(b);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mantissa_valid <= 1'b0;
    end else begin
      mantissa_valid <= select_valid;
    end
  end

  always_ff @(posedge clock) begin
    mantissa_odd      <= select_odd;
    mantissa_negative <= select_negative;
    mantissa_zero     <= (select_magnitude == '0) | recip_zero;
    mantissa_position <= magnitude_leading;
    mantissa          <= 12'({select_magnitude, 11'd0} >> magnitude_leading);
  end

  // Mantissa product
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mantissa_valid;
    end
  end

  always_ff @(posedge clock) begin
    product_odd      <= mantissa_odd;
    product_negative <= mantissa_negative;
    product_zero     <= mantissa_zero;
    product_exponent <= 8'(mantissa_position) + 8'(recip_position) + 8'd87;
    product          <= 9'((24'(mantissa) * 24'(recip_mantissa)) >> 15);
  end

  // BF16 result
  // The product holds bits 23 to 15 of the 24-bit mantissa product
  assign exponent  = product[8] ? product_exponent + 8'd1 : product_exponent;
  assign fraction  = product[8] ? product[7:1] : product[6:0];
  assign converted = product_zero ? 16'h0000 : {product_negative, exponent, fraction};

  // Result pairs
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid & product_odd;
    end
  end

  always_ff @(posedge clock) begin
    if (product_valid & !product_odd) begin
      even_result <= converted;
    end
    if (product_valid & product_odd) begin
      result_data <= {converted, even_result};
    end
  end

endmodule
