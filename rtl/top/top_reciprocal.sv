// ============================================================================
// top_reciprocal.sv
// Sequential reciprocal of the softmax sum
// ============================================================================

module top_reciprocal
  import attn_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   sum_final,
  input  logic [SUM_WIDTH-1:0]   sum,

  output logic                   nrm_valid,
  output logic [RECIP_WIDTH-1:0] nrm_recip
);

  logic                   busy;
  logic [4:0]             count;
  logic [SUM_WIDTH-1:0]   remainder;
  logic [SUM_WIDTH+1:0]   trial;
  logic                   take;
  logic                   sum_zero;

  // A nonzero sum is at least 2^14, so the quotient bits above bit 26 are
  // zero and the division starts with the partial remainder 2^13.
  assign trial    = {1'b0, remainder, 1'b0} - {2'b00, sum};
  assign sum_zero = (sum == '0);
  assign take     = ~trial[SUM_WIDTH+1] & ~sum_zero;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      count     <= '0;
      nrm_valid <= 1'b0;
    end else begin
      nrm_valid <= busy & (count == '0);
      if (sum_final) begin
        busy  <= 1'b1;
        count <= 5'(RECIP_WIDTH - 1);
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == '0) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sum_final) begin
      remainder <= SUM_WIDTH'(1) << 13;
      nrm_recip <= '0;
    end else if (busy) begin
      if (take) begin
        remainder <= trial[SUM_WIDTH-1:0];
      end else begin
        remainder <= {remainder[SUM_WIDTH-2:0], 1'b0};
      end
      nrm_recip <= {nrm_recip[RECIP_WIDTH-2:0], take};
    end
  end

endmodule
