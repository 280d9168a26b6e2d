// ============================================================================
// top_pass_control.sv
// Pass start decision and refill start hold
// ============================================================================

module top_pass_control
  import attn_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,

  input  logic staged,
  input  logic config_arrived,
  input  logic packet_busy,
  input  logic summary_pending,
  input  logic result_done,

  output logic start,
  output logic refill_hold
);

  logic       running;
  logic       could_start;
  logic [3:0] hold_count;

  assign could_start = staged & ~running & config_arrived;
  assign start       = could_start & ~packet_busy & ~summary_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (result_done) begin
      running <= 1'b0;
    end
  end

  // A first beat decided in cycle c is taken in cycle c + 1, so holding the
  // decision for START_HOLD - 2 cycles after cycle s keeps refill_tready low
  // for first beats up to cycle s + START_HOLD - 1.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (start) begin
      hold_count <= 4'(START_HOLD - 2);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign refill_hold = could_start | (hold_count != '0);

endmodule
