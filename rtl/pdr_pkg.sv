package pdr_pkg;

  // candidate depths searched per pixel and pass
  localparam int NUM_CANDIDATES = 13;

  // patch geometry
  localparam int PATCH_SIZE = 32;
  localparam int NUM_BINS = 32;
  localparam int NUM_TILES = 8;
  localparam int NUM_BANKS = 8;
  localparam int SLOT_CYCLES = 8;
  localparam int TEMPLATE_TAPS = 8;
  localparam int MAX_START_BIN = NUM_BINS - TEMPLATE_TAPS;

  // state word fields, each 16 bits
  localparam int STATE_BITS = 64;
  localparam int HIST_HALF_BITS = 128;
  localparam int FWD_BITS = HIST_HALF_BITS + STATE_BITS;

  // cycles from the tile input register capturing a pixel's first word
  // to the tile output register presenting that pixel's state word
  localparam int TILE_LATENCY = 32;

  // fixed-point limits of the state
  localparam int DEPTH_MAX = MAX_START_BIN * 256;

endpackage
