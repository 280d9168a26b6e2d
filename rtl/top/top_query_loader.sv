// ============================================================================
// top_query_loader.sv
// Query link framing and staging register
// ============================================================================

module top_query_loader
  import attn_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             query_valid,
  input  logic [127:0]     query_data,
  input  logic             query_last,
  output logic             ready,

  input  logic             release_query,
  output logic             staged,
  output logic [3:0][127:0] staged_beat,
  output logic [40:0]      staged_tail
);

  logic             accept;
  logic             fifth_accept;
  logic [2:0]       beat_count;
  logic             discarding;

  logic             input_valid;
  logic [2:0]       input_slot;
  logic             input_last;
  logic [127:0]     input_data;

  logic [LENGTH_WIDTH-1:0] length;
  logic             length_ok;
  logic             tail_write;
  logic [3:0]       beat_write;
  logic             staged_next;
  logic [4:0]       gated_clock;

  assign accept       = query_valid & ready;
  assign fifth_accept = accept & (beat_count == 3'd4);

  // Beat framing at the port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end else if (accept) begin
      if (query_last) begin
        beat_count <= '0;
        discarding <= 1'b0;
      end else if (discarding) begin
        beat_count <= '0;
      end else if (beat_count == 3'd4) begin
        beat_count <= '0;
        discarding <= 1'b1;
      end else begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // Input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept & ~discarding;
    end
  end

  always_ff @(posedge core_clk) begin
    input_slot <= beat_count;
    input_last <= query_last;
    input_data <= query_data;
  end

  // Framing and length checks
  assign length     = input_data[26:16];
  assign length_ok  = (length != '0) && (length <= LENGTH_WIDTH'(TOKENS));
  assign tail_write = input_valid & (input_slot == 3'd4) & input_last & length_ok;

  for (genvar j = 0; j < 4; j++) begin : g_beat_write
    assign beat_write[j] = input_valid & (input_slot == 3'(j)) & ~input_last;
  end

  // Staging register
  for (genvar j = 0; j < 4; j++) begin : g_beat
    logic [127:0] beat_register;

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (beat_write[j]),
      .test_enable (scan_en),
      .gated_clock (gated_clock[j])
    );

    always_ff @(posedge gated_clock[j]) begin
      beat_register <= input_data;
    end

    assign staged_beat[j] = beat_register;
  end

  clock_gate u_tail_gate (
    .clock       (core_clk),
    .enable      (tail_write),
    .test_enable (scan_en),
    .gated_clock (gated_clock[4])
  );

  always_ff @(posedge gated_clock[4]) begin
    staged_tail <= input_data[40:0];
  end

  // Staged flag and ready
  assign staged_next = tail_write | (staged & ~release_query);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      ready  <= 1'b0;
    end else begin
      staged <= staged_next;
      ready  <= ~staged_next & ~fifth_accept;
    end
  end

endmodule
