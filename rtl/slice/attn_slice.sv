// ============================================================================
// attn_slice.sv
// KV slice partition for 16 head dimensions
// ============================================================================

module attn_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         qry_valid,
  input  logic [127:0] qry_data,
  input  logic         iss_valid,
  input  logic [9:0]   iss_token,
  input  logic         wr_valid,
  input  logic         wr_value,
  input  logic [9:0]   wr_token,
  input  logic [127:0] wr_data,
  output logic [19:0]  ps_data,
  input  logic         wt_valid,
  input  logic [15:0]  wt_weight,
  input  logic [5:0]   wt_shift,
  input  logic         nrm_valid,
  input  logic [26:0]  nrm_recip,
  output logic         res_valid,
  output logic [31:0]  res_data
);

  // Value reads trail the key read by this many cycles
  localparam int VALUE_DELAY = 10;

  logic         reset_n;

  logic         qry_valid_q;
  logic [127:0] qry_data_q;
  logic         iss_valid_q;
  logic [9:0]   iss_token_q;
  logic         wr_valid_q;
  logic         wr_value_q;
  logic [9:0]   wr_token_q;
  logic [127:0] wr_data_q;
  logic         wt_valid_q;
  logic [15:0]  wt_weight_q;
  logic [5:0]   wt_shift_q;
  logic         nrm_valid_q;
  logic [26:0]  nrm_recip_q;

  logic         query_clock;
  logic         accumulator_clock;
  logic         accumulate_valid;

  logic         delay_valid [VALUE_DELAY];
  logic [9:0]   delay_token [VALUE_DELAY];
  logic [9:0]   value_token;

  logic [3:0]   key_read;
  logic [3:0]   key_write;
  logic [7:0]   key_address [4];
  logic [127:0] key_read_data [4];
  logic [3:0]   key_select;
  logic [3:0]   value_read;
  logic [3:0]   value_write;
  logic [7:0]   value_address [4];
  logic [127:0] value_read_data [4];
  logic [3:0]   value_select;

  logic [255:0] west_key_rows;
  logic [255:0] east_key_rows;
  logic [255:0] west_value_rows;
  logic [255:0] east_value_rows;

  logic [127:0]       west_score_products;
  logic [127:0]       east_score_products;
  logic [255:0]       score_products;
  logic [19:0]        score_sum;
  logic signed [33:0] west_accumulator;
  logic signed [33:0] east_accumulator;
  logic [2:0]         accumulator_index;

  // Reset register
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Input registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      qry_valid_q <= 1'b0;
      iss_valid_q <= 1'b0;
      wr_valid_q  <= 1'b0;
      wt_valid_q  <= 1'b0;
      nrm_valid_q <= 1'b0;
    end else begin
      qry_valid_q <= qry_valid;
      iss_valid_q <= iss_valid;
      wr_valid_q  <= wr_valid;
      wt_valid_q  <= wt_valid;
      nrm_valid_q <= nrm_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    qry_data_q  <= qry_data;
    iss_token_q <= iss_token;
    wr_value_q  <= wr_value;
    wr_token_q  <= wr_token;
    wr_data_q   <= wr_data;
    wt_weight_q <= wt_weight;
    wt_shift_q  <= wt_shift;
    nrm_recip_q <= nrm_recip;
  end

  // Clock gates
  clock_gate u_query_gate (
    .clock       (core_clk),
    .enable      (qry_valid_q),
    .test_enable (scan_en),
    .gated_clock (query_clock)
  );

  clock_gate u_accumulator_gate (
    .clock       (core_clk),
    .enable      (qry_valid_q | accumulate_valid),
    .test_enable (scan_en),
    .gated_clock (accumulator_clock)
  );

  // Token delay to the value read
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int n = 0; n < VALUE_DELAY; n++) begin
        delay_valid[n] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= iss_valid_q;
      for (int n = 1; n < VALUE_DELAY; n++) begin
        delay_valid[n] <= delay_valid[n-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    delay_token[0] <= iss_token_q;
    for (int n = 1; n < VALUE_DELAY; n++) begin
      delay_token[n] <= delay_token[n-1];
    end
  end

  assign value_token = delay_token[VALUE_DELAY-1];

  // Bank requests
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      key_read[k]      = iss_valid_q & (iss_token_q[9:8] == 2'(k));
      key_write[k]     = wr_valid_q & !wr_value_q & (wr_token_q[9:8] == 2'(k));
      key_address[k]   = key_write[k] ? wr_token_q[7:0] : iss_token_q[7:0];
      value_read[k]    = delay_valid[VALUE_DELAY-1] & (value_token[9:8] == 2'(k));
      value_write[k]   = wr_valid_q & wr_value_q & (wr_token_q[9:8] == 2'(k));
      value_address[k] = value_write[k] ? wr_token_q[7:0] : value_token[7:0];
    end
  end

  // The bank busy rule keeps refill writes away from banks that a pass reads.
  // It holds from the first reset on, since registers power up in any state
  // and the reset reaches the slice through two registers.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_n && reset_seen) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(key_read[k] && key_write[k]));
        assert (!(value_read[k] && value_write[k]));
      end
    end
  end
`endif

  // Key banks
  sram_256x128 u_key_bank0 (
    .clock      (core_clk),
    .enable     (key_read[0] | key_write[0]),
    .write      (key_write[0]),
    .address    (key_address[0]),
    .write_data (wr_data_q),
    .read_data  (key_read_data[0])
  );

  sram_256x128 u_key_bank1 (
    .clock      (core_clk),
    .enable     (key_read[1] | key_write[1]),
    .write      (key_write[1]),
    .address    (key_address[1]),
    .write_data (wr_data_q),
    .read_data  (key_read_data[1])
  );

  sram_256x128 u_key_bank2 (
    .clock      (core_clk),
    .enable     (key_read[2] | key_write[2]),
    .write      (key_write[2]),
    .address    (key_address[2]),
    .write_data (wr_data_q),
    .read_data  (key_read_data[2])
  );

  sram_256x128 u_key_bank3 (
    .clock      (core_clk),
    .enable     (key_read[3] | key_write[3]),
    .write      (key_write[3]),
    .address    (key_address[3]),
    .write_data (wr_data_q),
    .read_data  (key_read_data[3])
  );

  // Value banks
  sram_256x128 u_val_bank0 (
    .clock      (core_clk),
    .enable     (value_read[0] | value_write[0]),
    .write      (value_write[0]),
    .address    (value_address[0]),
    .write_data (wr_data_q),
    .read_data  (value_read_data[0])
  );

  sram_256x128 u_val_bank1 (
    .clock      (core_clk),
    .enable     (value_read[1] | value_write[1]),
    .write      (value_write[1]),
    .address    (value_address[1]),
    .write_data (wr_data_q),
    .read_data  (value_read_data[1])
  );

  sram_256x128 u_val_bank2 (
    .clock      (core_clk),
    .enable     (value_read[2] | value_write[2]),
    .write      (value_write[2]),
    .address    (value_address[2]),
    .write_data (wr_data_q),
    .read_data  (value_read_data[2])
  );

  sram_256x128 u_val_bank3 (
    .clock      (core_clk),
    .enable     (value_read[3] | value_write[3]),
    .write      (value_write[3]),
    .address    (value_address[3]),
    .write_data (wr_data_q),
    .read_data  (value_read_data[3])
  );

  // Read selects, one cycle after the macro takes the address
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      key_select   <= '0;
      value_select <= '0;
    end else begin
      key_select   <= key_read;
      value_select <= value_read;
    end
  end

  // Weight for the accumulate cycle
  // Each lane keeps its own register of the shift, since one register for
  // all sixteen lanes left a 51-load net of 183 ps ahead of the accumulators.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= wt_valid_q;
    end
  end

  // Lanes 0 to 7 and 8 to 15
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      west_key_rows[64*k +: 64]   = key_read_data[k][63:0];
      east_key_rows[64*k +: 64]   = key_read_data[k][127:64];
      west_value_rows[64*k +: 64] = value_read_data[k][63:0];
      east_value_rows[64*k +: 64] = value_read_data[k][127:64];
    end
  end

  slice_half u_half_west (
    .core_clock           (core_clk),
    .query_clock          (query_clock),
    .accumulator_clock    (accumulator_clock),
    .query_data           (qry_data_q[63:0]),
    .key_select           (key_select),
    .key_rows             (west_key_rows),
    .value_select         (value_select),
    .value_rows           (west_value_rows),
    .weight               (wt_weight_q),
    .shift                (wt_shift_q),
    .clear                (qry_valid_q),
    .accumulator_index    (accumulator_index),
    .score_products       (west_score_products),
    .selected_accumulator (west_accumulator)
  );

  slice_half u_half_east (
    .core_clock           (core_clk),
    .query_clock          (query_clock),
    .accumulator_clock    (accumulator_clock),
    .query_data           (qry_data_q[127:64]),
    .key_select           (key_select),
    .key_rows             (east_key_rows),
    .value_select         (value_select),
    .value_rows           (east_value_rows),
    .weight               (wt_weight_q),
    .shift                (wt_shift_q),
    .clear                (qry_valid_q),
    .accumulator_index    (accumulator_index),
    .score_products       (east_score_products),
    .selected_accumulator (east_accumulator)
  );

  // Partial score
  // The 16 products are summed in one tree so that the cycle holds a single carry-propagate adder.
  assign score_products = {east_score_products, west_score_products};

  always_comb begin
    score_sum = '0;
    for (int j = 0; j < 16; j++) begin
      score_sum = score_sum + 20'($signed(score_products[16*j +: 16]));
    end
  end

  always_ff @(posedge core_clk) begin
    ps_data <= score_sum;
  end

  // Normalization
  slice_normalize u_normalize (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .start             (nrm_valid_q),
    .recip             (nrm_recip_q),
    .west_accumulator  (west_accumulator),
    .east_accumulator  (east_accumulator),
    .accumulator_index (accumulator_index),
    .result_valid      (res_valid),
    .result_data       (res_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
