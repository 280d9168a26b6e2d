// ============================================================================
// scorer_summary_memory.sv
// Macro pin register and the four summary macros
// ============================================================================

module scorer_summary_memory #(
  parameter  int LANES      = attn_pkg::SCORE_LANES,
  localparam int STEP_WIDTH = 8 - LANES
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  load_scan,
  input  logic [STEP_WIDTH-1:0] scan_step,
  input  logic                  load_write,
  input  logic [6:0]            write_block,
  input  logic [255:0]          write_max_even,
  input  logic [255:0]          write_min_even,
  input  logic [255:0]          write_max_odd,
  input  logic [255:0]          write_min_odd,
  output logic                  write_done,
  output logic [6:0]            written_block,
  output logic [255:0]          read_max_even,
  output logic [255:0]          read_min_even,
  output logic [255:0]          read_max_odd,
  output logic [255:0]          read_min_odd
);

  logic       enable_even;
  logic       enable_odd;
  logic       write_enable;
  logic [5:0] address;
  logic       scan_even;
  logic       scan_odd;
  logic [5:0] scan_address;

  // Words read by one scan step
  if (LANES == 2) begin : g_pair_scan
    assign scan_even    = 1'b1;
    assign scan_odd     = 1'b1;
    assign scan_address = scan_step;
  end else begin : g_block_scan
    assign scan_even    = ~scan_step[0];
    assign scan_odd     = scan_step[0];
    assign scan_address = scan_step[6:1];
  end

  // Stage 0, the macro pin register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable_even  <= 1'b0;
      enable_odd   <= 1'b0;
      write_enable <= 1'b0;
    end else if (load_scan) begin
      enable_even  <= scan_even;
      enable_odd   <= scan_odd;
      write_enable <= 1'b0;
    end else if (load_write) begin
      enable_even  <= ~write_block[0];
      enable_odd   <= write_block[0];
      write_enable <= 1'b1;
    end else begin
      enable_even  <= 1'b0;
      enable_odd   <= 1'b0;
      write_enable <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (load_scan) begin
      address <= scan_address;
    end else if (load_write) begin
      address <= write_block[6:1];
    end
  end

  assign write_done    = write_enable;
  assign written_block = {address, enable_odd};

  // Summary macros, west to east
  sram_64x256 u_cmax_even (
    .clock      (clock),
    .enable     (enable_even),
    .write      (write_enable),
    .address    (address),
    .write_data (write_max_even),
    .read_data  (read_max_even)
  );

  sram_64x256 u_cmin_even (
    .clock      (clock),
    .enable     (enable_even),
    .write      (write_enable),
    .address    (address),
    .write_data (write_min_even),
    .read_data  (read_min_even)
  );

  sram_64x256 u_cmax_odd (
    .clock      (clock),
    .enable     (enable_odd),
    .write      (write_enable),
    .address    (address),
    .write_data (write_max_odd),
    .read_data  (read_max_odd)
  );

  sram_64x256 u_cmin_odd (
    .clock      (clock),
    .enable     (enable_odd),
    .write      (write_enable),
    .address    (address),
    .write_data (write_min_odd),
    .read_data  (read_min_odd)
  );

endmodule
