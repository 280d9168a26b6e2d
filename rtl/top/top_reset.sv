// ============================================================================
// top_reset.sv
// Reset synchronizers and core reset alignment registers
// ============================================================================

module top_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_sync_n,
  output logic partition_rst_n,
  output logic core_logic_rst_n,
  output logic ring_logic_rst_n
);

  logic partition_stage;
  logic logic_stage;

  reset_sync u_core_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_sync_n)
  );

  reset_sync u_ring_sync (
    .clock       (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_logic_rst_n)
  );

  // The partitions register their rst_n once more, so the top's own logic
  // takes the reset after a second register to leave reset with them.
  always_ff @(posedge core_clk) begin
    partition_stage <= core_sync_n;
    logic_stage     <= partition_stage;
  end

  assign partition_rst_n  = partition_stage;
  assign core_logic_rst_n = logic_stage;

endmodule
