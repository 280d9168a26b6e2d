// ============================================================================
// top_issue_broadcast.sv
// Token issue register from the scorer to the slices
// ============================================================================

module top_issue_broadcast
  import attn_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   iss_valid,
  input  logic [TOKEN_WIDTH-1:0] iss_token,
  input  logic                   iss_first,
  input  logic                   iss_end,

  output logic                   token_valid,
  output logic [TOKEN_WIDTH-1:0] token,
  output logic                   token_first,
  output logic                   pass_end
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_first <= 1'b0;
      pass_end    <= 1'b0;
    end else begin
      token_valid <= iss_valid;
      token_first <= iss_valid & iss_first;
      pass_end    <= iss_end;
    end
  end

  always_ff @(posedge core_clk) begin
    token <= iss_token;
  end

endmodule
