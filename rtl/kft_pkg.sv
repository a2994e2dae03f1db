// Track follower package

package kft_pkg;

  // candidate contexts per engine
  parameter int CONTEXTS = 10;
  parameter int CONTEXT_BITS = $clog2(CONTEXTS);

  // engines and layers
  parameter int ENGINES = 4;
  parameter int LAYERS = 8;
  parameter int BINS = 64;

  // issue slots and step loop
  parameter int SLOTS = 8;
  parameter int STEP_CYCLES = 16;

  // merge input buffer per engine, in words
  parameter int TRACK_CREDITS = 8;

  // starting covariance of a seed
  parameter logic [15:0] SEED_C00 = 16'd4096;
  parameter logic [15:0] SEED_C01 = 16'd0;
  parameter logic [15:0] SEED_C11 = 16'd256;

  // link word kinds, bits 31:30
  parameter logic [1:0] LINK_HIT = 2'b00;
  parameter logic [1:0] LINK_CONFIG = 2'b01;
  parameter logic [1:0] LINK_COMMIT = 2'b10;
  parameter logic [1:0] LINK_END = 2'b11;

  // track word kinds, bits 31:30
  parameter logic [1:0] TRACK_END = 2'b00;
  parameter logic [1:0] TRACK_WORD0 = 2'b01;
  parameter logic [1:0] TRACK_WORD1 = 2'b10;
  parameter logic [1:0] TRACK_WORD2 = 2'b11;

  // write bus operations
  parameter logic [1:0] WBUS_HIT = 2'd0;
  parameter logic [1:0] WBUS_CONFIG = 2'd1;

  // layer constant indices
  parameter logic [2:0] CONST_SPACING = 3'd0;
  parameter logic [2:0] CONST_NOISE = 3'd1;
  parameter logic [2:0] CONST_RESOLUTION = 3'd2;
  parameter logic [2:0] CONST_WINDOW = 3'd3;
  parameter logic [2:0] CONST_CUT = 3'd4;

  // state of one candidate
  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] t;
    logic [15:0] c00;
    logic signed [15:0] c01;
    logic [15:0] c11;
    logic [15:0] chi2;
    logic [2:0] layer;
    logic [1:0] misses;
    logic [7:0] mask;
  } candidate_t;

  // constants of one layer, with the stored square of the spacing
  typedef struct packed {
    logic [15:0] spacing;
    logic [15:0] spacing_square;
    logic [15:0] noise;
    logic [15:0] resolution;
    logic [15:0] window;
    logic [15:0] cut;
  } layer_constants_t;

endpackage
