// ===========================================================================
// rmsc_pkg.sv : shared constants of the remosaic engine
// ===========================================================================

package rmsc_pkg;

  // Pixel and frame sizes
  localparam int PIXEL_BITS = 12;
  localparam int MAX_WIDTH  = 1920;
  localparam int MAX_HEIGHT = 1280;

  // Coefficient formats
  localparam int GAIN_BITS     = 10;
  localparam int GAIN_FRACTION = 8;
  localparam int OFFSET_BITS   = 11;
  localparam int EPSILON_BITS  = 16;

  // Solver lanes: fixed latency for every DIV_QBITS value
  localparam int SOLVER_LATENCY = 12;

  // Pixel stream
  localparam int MAX_PAIRS       = MAX_WIDTH / 2;
  localparam int COLUMN_BITS     = 10;
  localparam int ROW_BITS        = 11;
  localparam int PERIOD_BITS     = 16;
  localparam int BLANKING_MIN    = 64;
  localparam int FLUSH_ROWS      = 5;
  localparam int DISCARD_PERIODS = 6;

  // Memories
  localparam int RAW_ROWS        = 6;
  localparam int RAW_WORD_BITS   = 4 * PIXEL_BITS;
  localparam int QUAD_SUM_BITS   = PIXEL_BITS + 1;
  localparam int QMEAN_WORD_BITS = 4 * QUAD_SUM_BITS;
  localparam int COEF_BITS       = GAIN_BITS + OFFSET_BITS;
  localparam int COEF_WORD_BITS  = 3 * COEF_BITS;

endpackage
