// ============================================================================
// scorer_queue.sv
// Sixteen-entry queue of surviving blocks
// ============================================================================

module scorer_queue #(
  parameter int LANES = attn_pkg::SCORE_LANES
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic [LANES-1:0]   push,
  input  logic [LANES*7-1:0] push_block,
  input  logic               pop,
  output logic [6:0]         head,
  output logic               not_empty,
  output logic [4:0]         count
);

  logic [6:0] entry [attn_pkg::QUEUE_DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] lane_pointer [LANES];
  logic [4:0] push_count;

  // Even block first
  always_comb begin
    push_count = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pointer[lane] = write_pointer + 4'(push_count);
      push_count         = push_count + 5'(push[lane]);
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (push[lane]) begin
        entry[lane_pointer[lane]] <= push_block[7*lane +: 7];
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 4'(push_count);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + push_count - 5'(pop);
    end
  end

  assign head      = entry[read_pointer];
  assign not_empty = count != 5'd0;

endmodule
