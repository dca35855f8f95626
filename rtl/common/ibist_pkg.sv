// Shared sizes and codes
package ibist_pkg;

  // Sizing
  localparam int FAIL_COUNT_WIDTH = 7;
  localparam int TILES = 8;
  localparam int WIRES = 256;
  localparam int GROUPS = 8;
  localparam int GROUP_WIRES = 32;
  localparam int PROG_STEPS = 8;
  localparam int CYCLE_WIDTH = 20;

  // Scan chains
  localparam int TILE_CHAINS = 11;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // Pattern families
  localparam logic [2:0] FAMILY_PRBS = 3'd0;
  localparam logic [2:0] FAMILY_WALK_ONES = 3'd1;
  localparam logic [2:0] FAMILY_WALK_ZEROS = 3'd2;
  localparam logic [2:0] FAMILY_COUNT_TRUE = 3'd3;
  localparam logic [2:0] FAMILY_COUNT_COMPLEMENT = 3'd4;
  localparam logic [2:0] FAMILY_AGGRESSOR = 3'd5;
  localparam logic [2:0] FAMILY_CHECKERBOARD = 3'd6;

  // Fail classes
  localparam logic [1:0] CLASS_OPEN = 2'd0;
  localparam logic [1:0] CLASS_SHORT = 2'd1;
  localparam logic [1:0] CLASS_CROSSTALK = 2'd2;
  localparam logic [1:0] CLASS_DELAY = 2'd3;

  // Marker
  localparam logic [31:0] MARKER_GROUP_WORD = 32'h5A3C_C3A5;
  localparam int MARKER_VOTE_MIN = 224;
  localparam int GAP_CYCLES = 8;

endpackage
