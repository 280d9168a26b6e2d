// ============================================================================
// scorer_issue.sv
// Issue stage and issue output register
// ============================================================================

module scorer_issue (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       pass_start,
  input  logic [6:0] last_block,
  input  logic [2:0] last_offset,
  input  logic [6:0] queue_head,
  input  logic       queue_not_empty,
  input  logic       pipeline_idle,
  output logic       pop,
  output logic       current_valid,
  output logic [6:0] current_block,
  output logic       iss_valid,
  output logic [9:0] iss_token,
  output logic       iss_first,
  output logic       iss_end
);

  logic       pass_active;
  logic       first_pending;
  logic [2:0] token;
  logic [2:0] token_limit;
  logic       last_token;
  logic [2:0] head_limit;
  logic       pass_end;

  assign last_token = token == token_limit;
  assign head_limit = (queue_head == last_block) ? last_offset : 3'd7;
  assign pop        = queue_not_empty & (~current_valid | last_token);
  assign pass_end   = pass_active & ~current_valid & ~queue_not_empty & pipeline_idle;

  // Current block and token
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
    end else if (pop) begin
      current_valid <= 1'b1;
    end else if (last_token) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      current_block <= queue_head;
      token         <= 3'd0;
      token_limit   <= head_limit;
    end else if (current_valid) begin
      token <= token + 3'd1;
    end
  end

  // Pass state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_active   <= 1'b0;
      first_pending <= 1'b0;
    end else if (pass_start) begin
      pass_active   <= 1'b1;
      first_pending <= 1'b1;
    end else begin
      if (pass_end) begin
        pass_active <= 1'b0;
      end
      if (current_valid) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      iss_valid <= 1'b0;
      iss_token <= 10'd0;
      iss_first <= 1'b0;
      iss_end   <= 1'b0;
    end else begin
      iss_valid <= current_valid;
      iss_first <= current_valid & first_pending;
      iss_end   <= pass_end;
      if (current_valid) begin
        iss_token <= {current_block, token};
      end
    end
  end

endmodule
