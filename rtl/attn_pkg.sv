// ============================================================================
// attn_pkg.sv
// Sizes, formats and latencies shared by every level
// ============================================================================

package attn_pkg;

  // Sizing
  localparam int SCORE_LANES = 2;

  // Window
  localparam int TOKENS         = 1024;
  localparam int BLOCK_TOKENS   = 8;
  localparam int BLOCKS         = 128;
  localparam int PAIRS          = 64;
  localparam int BANKS          = 4;
  localparam int BLOCKS_PER_BANK = 32;
  localparam int DIMS           = 64;
  localparam int SLICE_DIMS     = 16;
  localparam int SLICES         = 4;

  // Field widths
  localparam int TOKEN_WIDTH    = 10;
  localparam int BLOCK_WIDTH    = 7;
  localparam int PAIR_WIDTH     = 6;
  localparam int LENGTH_WIDTH   = 11;
  localparam int CODE_WIDTH     = 4;
  localparam int BOUND_WIDTH    = 22;
  localparam int THRESHOLD_WIDTH = 23;
  localparam int MARGIN_WIDTH   = 16;
  localparam int PARTIAL_WIDTH  = 20;
  localparam int SCORE_WIDTH    = 22;
  localparam int WEIGHT_WIDTH   = 16;
  localparam int SHIFT_WIDTH    = 6;
  localparam int SUM_WIDTH      = 26;
  localparam int ACC_WIDTH      = 34;
  localparam int RECIP_WIDTH    = 27;
  localparam int CONFIG_WIDTH   = 17;

  // Queue and scan
  localparam int QUEUE_DEPTH    = 16;
  localparam int BOUND_STAGES   = 6;
  localparam int BANK_DRAIN     = 16;

  // Pipeline latencies in core_clk cycles, from the slice input register
  localparam int SLICE_SCORE_LATENCY  = 4;
  localparam int TOP_SCORE_LATENCY    = 5;
  localparam int SLICE_WEIGHT_LATENCY = 12;

  // Pass start hold on refill first beats
  localparam int START_HOLD     = 10;

  // Configuration defaults after a ring reset
  localparam logic [MARGIN_WIDTH-1:0] DEFAULT_MARGIN      = '0;
  localparam logic                    DEFAULT_SKIP_ENABLE = 1'b0;

endpackage
