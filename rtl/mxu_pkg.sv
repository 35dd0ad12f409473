package mxu_pkg;

  // array shape
  localparam int LANES_PER_TILE = 4;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int A_PER_TILE = 2;
  localparam int B_PER_TILE = LANES_PER_TILE / 2;
  localparam int A_ELEMS = TILE_ROWS * A_PER_TILE;
  localparam int B_ELEMS = TILE_COLS * B_PER_TILE;

  // operand beat as it runs east: A pair, then every B element
  localparam int AB_W = 16 * A_PER_TILE + 16 * B_ELEMS;
  localparam int A_LSB = 0;
  localparam int B_LSB = 16 * A_PER_TILE;

  // control word that runs east with the beat
  localparam int CTL_VALID = 0;
  localparam int CTL_SEED = 1;
  localparam int CTL_FIRST = 2;
  localparam int CTL_LAST = 3;
  localparam int CTL_FRESH = 4;
  localparam int CTL_BANK = 5;
  localparam int CTL_SEL = 7;
  localparam int CTL_W = 10;

  // drain selection bits, as in a mode packet
  localparam int SEL_ROWS = 0;
  localparam int SEL_MAX = 1;
  localparam int SEL_SUM = 2;

  // drain chain: 32 bits for each lane column of the tile
  localparam int DN_W = 32 * B_PER_TILE;
  localparam int DN_VALID = 0;
  localparam int DN_KIND = 1;
  localparam int DN_TAG_W = 3;

  // column path
  localparam int COL_W = 32 * B_PER_TILE;
  localparam int COL_VALID = 0;
  localparam int COL_SUM = 1;
  localparam int COL_LINK = 2;
  localparam int COL_TAG_W = 3;

  // drain kinds at the port
  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_MAX = 2'd1;
  localparam logic [1:0] KIND_SUM = 2'd2;

  // operation types
  localparam logic [2:0] OP_SEED = 3'b100;
  localparam logic [2:0] OP_MODE = 3'b101;

  // canonical values
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] SEED_DEFAULT = 32'h2545_F491;

  localparam int SCAN_CHAINS = 6;

endpackage
