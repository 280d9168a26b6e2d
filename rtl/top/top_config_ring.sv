// ============================================================================
// top_config_ring.sv
// Configuration shift ring and request side of crossing
// ============================================================================

module top_config_ring
  import attn_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    rst_n,

  input  logic                    ring_in,
  input  logic                    ring_shift,
  input  logic                    ring_update,
  output logic                    ring_out,

  input  logic                    acknowledge,
  input  logic                    reload,
  output logic                    request,
  output logic [CONFIG_WIDTH-1:0] shadow
);

  localparam logic [CONFIG_WIDTH-1:0] DEFAULT_CONFIG = {DEFAULT_SKIP_ENABLE, DEFAULT_MARGIN};

  logic [CONFIG_WIDTH-1:0] shift_register;
  logic [CONFIG_WIDTH-1:0] update_register;
  logic                    update_event;
  logic                    transfer_pending;
  logic                    shadow_loaded;
  logic                    acknowledge_seen;
  logic                    reload_seen;
  logic                    idle;
  logic                    load;

  sync_bit u_acknowledge_sync (
    .clock    (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_reload_sync (
    .clock    (ring_clk),
    .data_in  (reload),
    .data_out (reload_seen)
  );

  // Shift and update registers
  assign update_event = ring_update & ~ring_shift;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      shift_register  <= DEFAULT_CONFIG;
      update_register <= DEFAULT_CONFIG;
    end else begin
      if (ring_shift) begin
        shift_register <= {shift_register[CONFIG_WIDTH-2:0], ring_in};
      end
      if (update_event) begin
        update_register <= shift_register;
      end
    end
  end

  assign ring_out = shift_register[CONFIG_WIDTH-1];

  // Shadow
  // The shadow keeps its value through a ring reset, so a core that is
  // still capturing an earlier request never sees it change. The transfer
  // that follows the reset loads it with the defaults.
  always_ff @(posedge ring_clk) begin
    if (load) begin
      shadow <= update_register;
    end
  end

  // Four-phase request
  // A new transfer waits for the acknowledge to be seen low, so a stale
  // acknowledge left by a reset of either side cannot complete it.
  assign idle = ~shadow_loaded & ~request & ~acknowledge_seen;
  assign load = idle & (transfer_pending | reload_seen);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      transfer_pending <= 1'b1;
      shadow_loaded    <= 1'b0;
      request          <= 1'b0;
    end else begin
      transfer_pending <= update_event | (transfer_pending & ~load);
      shadow_loaded    <= load;
      if (shadow_loaded) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

endmodule
