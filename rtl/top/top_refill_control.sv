// ============================================================================
// top_refill_control.sv
// Refill link handshake and row write register
// ============================================================================

module top_refill_control
  import attn_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   refill_tvalid,
  input  logic [255:0]           refill_tdata,
  input  logic                   refill_tlast,
  input  logic [BLOCK_WIDTH-1:0] refill_tdest,
  output logic                   ready,

  input  logic                   refill_hold,
  input  logic [BANKS-1:0]       bank_busy,
  input  logic                   slot_free_next,
  output logic                   packet_busy,
  output logic                   first_ready,
  output logic [BLOCK_WIDTH-1:0] first_block,
  output logic                   summary_ready,
  output logic [BLOCK_WIDTH-1:0] packet_block,

  output logic                   write_even,
  output logic                   write_odd,
  output logic                   write_value,
  output logic [TOKEN_WIDTH-1:0] write_token,
  output logic [255:0]           write_data,

  output logic                   open_valid,
  output logic [BLOCK_WIDTH-1:0] open_block
);

  logic                   transfer;
  logic                   packet_open;
  logic [4:0]             beat_index;
  logic                   discarding;
  logic                   first_pending;
  logic [BLOCK_WIDTH-1:0] sampled_dest;
  logic [BANKS-1:0]       bank_busy_seen;

  logic                   open_next;
  logic [4:0]             index_next;
  logic                   discard_next;
  logic                   hold_last;
  logic                   decide;

  assign transfer    = refill_tvalid & ready;
  assign first_ready = ready & ~packet_open;
  assign first_block = sampled_dest;
  assign packet_busy = packet_open | ready;

  // Port sampling
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_pending  <= 1'b0;
      bank_busy_seen <= '0;
    end else begin
      first_pending  <= refill_tvalid & ~ready;
      bank_busy_seen <= bank_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    sampled_dest <= refill_tdest;
  end

  // Packet state
  assign open_next    = transfer ? ~refill_tlast : packet_open;
  assign index_next   = transfer ? beat_index + 5'd1 : beat_index;
  assign discard_next = transfer ? (~refill_tlast & (discarding | (beat_index == 5'd31))) : discarding;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      beat_index  <= '0;
      discarding  <= 1'b0;
    end else begin
      packet_open <= open_next;
      discarding  <= discard_next;
      if (transfer & refill_tlast) begin
        beat_index <= '0;
      end else begin
        beat_index <= index_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_ready) begin
      packet_block <= sampled_dest;
    end
  end

  // Ready
  // The first beat is decided on the sampled tdest, so ready rises two
  // cycles after the beat is presented at the earliest.
  assign hold_last = (index_next == 5'd31) & ~discard_next & ~slot_free_next;
  assign decide    = ~packet_open & ~ready & first_pending & ~refill_hold
                   & ~bank_busy_seen[sampled_dest[BLOCK_WIDTH-1 -: 2]];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (open_next) begin
      ready <= ~hold_last;
    end else begin
      ready <= ~transfer & decide;
    end
  end

  // Row write register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_even    <= 1'b0;
      write_odd     <= 1'b0;
      summary_ready <= 1'b0;
      open_valid    <= 1'b0;
    end else begin
      write_even    <= transfer & ~discarding & ~beat_index[0];
      write_odd     <= transfer & ~discarding & beat_index[0];
      summary_ready <= transfer & refill_tlast & ~discarding & (beat_index == 5'd31);
      open_valid    <= first_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    write_value <= beat_index[4];
    write_token <= {(packet_open ? packet_block : sampled_dest), beat_index[3:1]};
    write_data  <= refill_tdata;
    open_block  <= sampled_dest;
  end

endmodule
