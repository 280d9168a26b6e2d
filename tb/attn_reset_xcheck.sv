// ============================================================================
// attn_reset_xcheck.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module attn_reset_xcheck;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic         query_ready;
  logic         refill_tready;
  logic         result_valid;
  logic [255:0] result_data;
  logic         result_last;
  logic         ring_out;
  logic [8:0]   scan_out;
  int           failures = 0;

  always #0.5355 core_clk = ~core_clk;
  always #5.0    ring_clk = ~ring_clk;

  // Every data input stays unknown, so only reset can make an output known
  bermejo_attn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .query_valid   (1'b0),
    .query_ready   (query_ready),
    .query_data    ('x),
    .query_last    (1'bx),
    .refill_tvalid (1'b0),
    .refill_tready (refill_tready),
    .refill_tdata  ('x),
    .refill_tlast  (1'bx),
    .refill_tdest  ('x),
    .result_valid  (result_valid),
    .result_ready  (1'b0),
    .result_data   (result_data),
    .result_last   (result_last),
    .ring_in       (1'bx),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  task automatic check(input string when);
    if ((^{query_ready, refill_tready, result_valid, result_last, ring_out}) === 1'bx) begin
      $display("XCHECK FAIL %s: query_ready %b refill_tready %b result_valid %b result_last %b ring_out %b",
               when, query_ready, refill_tready, result_valid, result_last, ring_out);
      failures++;
    end
  endtask

  initial begin
    // Resets at their minimum length: 2 core cycles and 2 ring cycles
    // +skip_core_reset leaves the core reset unknown, which must fail
    #3;
    if (!$test$plusargs("skip_core_reset")) begin
      core_rst_n = 1'b0;
    end
    ring_rst_n = 1'b0;
    #20.1;
    if (!$test$plusargs("skip_core_reset")) begin
      core_rst_n = 1'b1;
    end
    ring_rst_n = 1'b1;
    check("in the first cycle after reset");
    repeat (200) begin
      @(negedge core_clk);
      check($sformatf("at %0t", $time));
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

endmodule
