// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n_out = stage2;

endmodule
