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

endpackage
