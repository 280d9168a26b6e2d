// ============================================================================
// top_config_receiver.sv
// Acknowledge side of configuration crossing
// ============================================================================

module top_config_receiver
  import attn_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,

  input  logic                    request,
  input  logic [CONFIG_WIDTH-1:0] shadow,
  output logic                    acknowledge,
  output logic                    reload,

  input  logic                    start,
  output logic                    config_arrived,
  output logic [MARGIN_WIDTH-1:0] margin,
  output logic                    skip_enable
);

  logic                    request_seen;
  logic                    capture;
  logic [CONFIG_WIDTH-1:0] pending;

  sync_bit u_request_sync (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = request_seen & ~acknowledge;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge    <= 1'b0;
      reload         <= 1'b1;
      config_arrived <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      if (capture) begin
        reload         <= 1'b0;
        config_arrived <= 1'b1;
      end
    end
  end

  // Shadow is held stable by the ring side while the request is high
  always_ff @(posedge core_clk) begin
    if (capture) begin
      pending <= shadow;
    end
  end

  // Applied configuration
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      margin      <= DEFAULT_MARGIN;
      skip_enable <= DEFAULT_SKIP_ENABLE;
    end else if (start) begin
      margin      <= pending[MARGIN_WIDTH-1:0];
      skip_enable <= pending[CONFIG_WIDTH-1];
    end
  end

endmodule
