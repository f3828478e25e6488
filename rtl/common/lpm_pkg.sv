// ---------------------------------------------------------------------------
// lpm_pkg.sv  Sizes and parameters shared by every unit
// ---------------------------------------------------------------------------
package lpm_pkg;

  // Array size
  localparam int ENGINES          = 8;
  localparam int TILES            = 8;
  localparam int ENGINE_ID_BITS   = 5;

  // Row tags and reorder window
  localparam int TAG_BITS         = 13;
  localparam int SEQ_BITS         = 14;
  localparam int WINDOW_ROWS      = 8192;

  // Row buffer
  localparam int PAGES            = 64;
  localparam int PAGE_BITS        = 6;
  localparam int MAX_ROW_BYTES    = 16384;

  // Refill round trip, credit to landing
  localparam int REFILL_CYCLES    = 12;

  // Scan chains, from the synthesized flop counts
  localparam int TILE_SCAN_CHAINS = 11;
  localparam int TOP_SCAN_CHAINS  = 42;
  localparam int SCAN_PORTS       = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // TAP identification
  localparam logic [31:0] IDCODE  = 32'h1A5C_0A01;

endpackage
