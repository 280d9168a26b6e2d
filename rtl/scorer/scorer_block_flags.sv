// ============================================================================
// scorer_block_flags.sv
// Block valid flags and bank busy
// ============================================================================

module scorer_block_flags #(
  parameter  int LANES      = attn_pkg::SCORE_LANES,
  localparam int STEP_WIDTH = 8 - LANES
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  write_done,
  input  logic [6:0]            written_block,
  input  logic                  open_valid,
  input  logic [6:0]            open_block,
  input  logic [STEP_WIDTH-1:0] read_step,
  output logic [LANES-1:0]      flag_read,
  input  logic                  pass_start,
  input  logic [1:0]            bank_limit,
  input  logic                  current_valid,
  input  logic [6:0]            current_block,
  input  logic                  queue_not_empty,
  input  logic [6:0]            queue_head,
  input  logic [7:0]            pipeline_progress,
  output logic [3:0]            bnk_busy
);

  logic [127:0] block_valid;
  logic [7:0]   progress;
  logic [3:0]   bank_done;
  logic [3:0]   drain_count [4];
  logic [3:0]   bank_fill;

  // Valid flags, an opened packet wins over a summary write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block_valid <= '0;
    end else begin
      if (write_done) begin
        block_valid[written_block] <= 1'b1;
      end
      if (open_valid) begin
        block_valid[open_block] <= 1'b0;
      end
    end
  end

  // Flags of the blocks in stage 1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign flag_read[lane] = block_valid[7'(read_step) * 7'(LANES) + 7'(lane)];
  end

  // Progress of the pass
  always_comb begin
    if (current_valid) begin
      progress = {1'b0, current_block};
    end else if (queue_not_empty) begin
      progress = {1'b0, queue_head};
    end else begin
      progress = pipeline_progress;
    end
  end

  assign bank_done[0] = progress >= 8'd32;
  assign bank_done[1] = progress >= 8'd64;
  assign bank_done[2] = progress >= 8'd96;
  assign bank_done[3] = progress >= 8'd128;

  // Banks of the window
  assign bank_fill = 4'b1111 >> (2'd3 - bank_limit);

  // Bank busy falls after 16 consecutive done cycles
  for (genvar k = 0; k < 4; k++) begin : g_bank
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        bnk_busy[k]    <= 1'b0;
        drain_count[k] <= 4'd0;
      end else begin
        if (bank_done[k] && bnk_busy[k]) begin
          drain_count[k] <= drain_count[k] + 4'd1;
        end else begin
          drain_count[k] <= 4'd0;
        end
        if (pass_start) begin
          bnk_busy[k] <= bank_fill[k];
        end else if (bank_done[k] && drain_count[k] == 4'(attn_pkg::BANK_DRAIN - 1)) begin
          bnk_busy[k] <= 1'b0;
        end
      end
    end
  end

endmodule
