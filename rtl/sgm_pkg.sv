package sgm_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int SLICES = 4;
  localparam int DISPARITIES = SLICES * LANES;

  // data widths
  localparam int PIXEL_BITS = 8;
  localparam int CENSUS_BITS = 24;
  localparam int COST_BITS = 8;
  localparam int OFFSET_BITS = 5;
  localparam int PENALTY_BITS = 5;
  // path costs L and their minima: at most C + P2 = 24 + 31 = 55
  localparam int PATH_BITS = $clog2(CENSUS_BITS + 2 ** PENALTY_BITS);
  localparam int COLUMN_BITS = 9;
  localparam int ROW_BITS = 10;
  localparam int DISPARITY_BITS = 16;

  // frame size range enforced on the core side
  localparam int WIDTH_MIN = 16;
  localparam int WIDTH_MAX = 512;
  localparam int HEIGHT_MIN = 4;
  localparam int HEIGHT_MAX = 1023;

  // settings reset values
  localparam int P1_RESET = 3;
  localparam int P2_RESET = 20;
  localparam int WIDTH_RESET = 512;
  localparam int HEIGHT_RESET = 720;

endpackage
