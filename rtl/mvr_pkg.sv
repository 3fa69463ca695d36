// Shared widths and the window read tag layout
package mvr_pkg;

  // vector components
  localparam int VX_W = 9;
  localparam int VY_W = 8;
  localparam int PEN_W = 9;
  localparam int SAD_W = 14;

  // clamp limits, half samples
  localparam int VX_LIMIT = 196;
  localparam int VY_LIMIT = 104;

  // read tag
  localparam int TAG_W = 18;
  localparam int TAG_KIND = 17;
  localparam int TAG_STEP_LSB = 13;
  localparam int TAG_INDEX_LSB = 8;
  localparam int TAG_FX_PREV_LSB = 6;
  localparam int TAG_FY_PREV_LSB = 4;
  localparam int TAG_FX_NEXT_LSB = 2;
  localparam int TAG_FY_NEXT_LSB = 0;

  localparam bit KIND_BILINEAR = 1'b0;
  localparam bit KIND_PATCH = 1'b1;

  // window geometry
  localparam int BLOCK_COLUMN = 56;
  localparam int BLOCK_ROW = 28;

endpackage
