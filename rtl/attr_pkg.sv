// Attribute decoder package

package attr_pkg;

  // sizing
  localparam int LANES = 8;

  // slice limits
  localparam int MAX_POINTS = 2048;
  localparam int INDEX_BITS = 11;
  localparam int LEVEL_BITS = 4;
  localparam int MAX_LEVELS = 16;

  // candidate window
  localparam int HISTORY = 16;
  localparam int CANDIDATES = 32;

  // point and color formats
  localparam int COORD_BITS = 16;
  localparam int DIST_BITS = 34;
  localparam int COMP_BITS = 10;
  localparam int COLOR_BITS = 30;
  localparam int RESIDUAL_BITS = 14;
  localparam int WEIGHT_BITS = 17;

  // revision
  // The base-layer revision counts new mask sets. The metal revision is the value that the revision cells are wired to, and a metal-only change moves it.
  localparam logic [7:0] BASE_REVISION = 8'd3;
  localparam logic [7:0] METAL_REVISION = 8'd0;

endpackage
