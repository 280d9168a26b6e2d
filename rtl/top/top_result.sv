// ============================================================================
// top_result.sv
// Result buffer and result link
// ============================================================================

module top_result
  import attn_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [SLICES-1:0]        res_valid,
  input  logic [SLICES-1:0][31:0]  res_data,

  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [255:0]             result_data,
  output logic                     result_last,
  output logic                     result_done
);

  logic [SLICES-1:0][3:0]       res_count;
  logic [SLICES-1:0]            collected;
  logic [SLICES-1:0][255:0]     buffer;
  logic                         take;
  logic                         present;
  logic                         advance;
  logic [1:0]                   beat;
  logic [1:0]                   next_word;
  logic                         output_clock;

  // Collection
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    assign collected[i] = res_count[i][3];

    for (genvar t = 0; t < 8; t++) begin : g_transfer
      logic        chunk_clock;
      logic [31:0] chunk;

      clock_gate u_gate (
        .clock       (core_clk),
        .enable      (res_valid[i] & (res_count[i] == 4'(t))),
        .test_enable (scan_en),
        .gated_clock (chunk_clock)
      );

      always_ff @(posedge chunk_clock) begin
        chunk <= res_data[i];
      end

      assign buffer[i][32*t +: 32] = chunk;
    end
  end

  assign present = (&collected) & ~result_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_count <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        if (present) begin
          res_count[i] <= '0;
        end else if (res_valid[i] & ~collected[i]) begin
          res_count[i] <= res_count[i] + 4'd1;
        end
      end
    end
  end

  // Result link
  assign take        = result_valid & result_ready;
  assign result_done = take & result_last;
  assign advance     = present | (take & ~result_last);
  assign next_word   = result_valid ? beat + 2'd1 : 2'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      beat         <= '0;
    end else if (present) begin
      result_valid <= 1'b1;
      beat         <= '0;
    end else if (take) begin
      if (result_last) begin
        result_valid <= 1'b0;
      end
      beat <= beat + 2'd1;
    end
  end

  clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    result_data <= buffer[next_word];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_last <= 1'b0;
    end else if (advance) begin
      result_last <= (next_word == 2'd3);
    end
  end

endmodule
