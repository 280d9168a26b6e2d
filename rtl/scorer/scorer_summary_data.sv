// ============================================================================
// scorer_summary_data.sv
// Summary buffer data for one macro parity
// ============================================================================

module scorer_summary_data (
  input  logic         clock,
  input  logic         scan_en,
  input  logic [3:0]   beat_write,
  input  logic [127:0] beat_data,
  output logic [255:0] code_max,
  output logic [255:0] code_min
);

  logic [3:0]   beat_clock;
  logic [511:0] summary;

  // Beats, cmax of dimensions 0 to 63 then cmin
  for (genvar i = 0; i < 4; i++) begin : g_beat
    clock_gate u_gate (
      .clock       (clock),
      .enable      (beat_write[i]),
      .test_enable (scan_en),
      .gated_clock (beat_clock[i])
    );

    logic [127:0] beat_summary;

    always_ff @(posedge beat_clock[i]) begin
      beat_summary <= beat_data;
    end

    assign summary[128*i +: 128] = beat_summary;
  end

  assign code_max = summary[255:0];
  assign code_min = summary[511:256];

endmodule
