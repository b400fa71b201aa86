// =============================================================================
// tracery_pkg.sv  Shared sizes and command codes
// =============================================================================

package tracery_pkg;

  // Frame geometry
  localparam int FRAME_ROWS      = 24;
  localparam int FRAME_COLS      = 24;
  localparam int FRAME_POSITIONS = FRAME_ROWS * FRAME_COLS;
  localparam int CHANNELS        = 16;
  localparam int SLICES          = 4;
  localparam int SLICE_CHANNELS  = CHANNELS / SLICES;

  // Sizing
  localparam int REQUANT_COUNT   = 1;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS   = 24;
  localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // Slice commands
  localparam logic [1:0] OP_EVENT = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // Slice configuration words, 16 per channel
  localparam int CFG_WEIGHT0 = 0;
  localparam int CFG_BIAS    = 9;
  localparam int CFG_MULT    = 10;
  localparam int CFG_SHIFT   = 11;

endpackage
