// ============================================================================
// scorer_summary_read.sv
// Summary read register, stage 2 of the scan
// ============================================================================

module scorer_summary_read #(
  parameter int LANES = attn_pkg::SCORE_LANES
) (
  input  logic               clock,
  input  logic               scan_en,
  input  logic               read_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               read_odd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0]       read_max_even,
  input  logic [255:0]       read_min_even,
  input  logic [255:0]       read_max_odd,
  input  logic [255:0]       read_min_odd,
  output logic [LANES*256-1:0] code_max,
  output logic [LANES*256-1:0] code_min
);

  logic read_clock;

  clock_gate u_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  if (LANES == 2) begin : g_pair_read
    always_ff @(posedge read_clock) begin
      code_max <= {read_max_odd, read_max_even};
      code_min <= {read_min_odd, read_min_even};
    end
  end else begin : g_block_read
    always_ff @(posedge read_clock) begin
      code_max <= read_odd ? read_max_odd : read_max_even;
      code_min <= read_odd ? read_min_odd : read_min_even;
    end
  end

endmodule
