// Mokolo-SGM package

package sgm_pkg;

  // disparity range and lanes
  localparam int DISPARITIES = 64;
  localparam int LANES = 8;
  localparam int CHUNKS = DISPARITIES / LANES;
  localparam int WINDOW = LANES + 2;

  // widths
  localparam int COST_BITS = 7;
  localparam int PATH_BITS = 8;
  localparam int SUM_BITS = 10;
  localparam int INDEX_BITS = 6;
  localparam int GRADIENT_BITS = 3;
  localparam int COLUMN_BITS = 7;
  localparam int WIDTH_BITS = 8;
  localparam int ROW_BITS = 12;

  // path order
  localparam int PATHS = 4;
  localparam int LEFT = 0;
  localparam int TOP_LEFT = 1;
  localparam int TOP = 2;
  localparam int TOP_RIGHT = 3;

endpackage
