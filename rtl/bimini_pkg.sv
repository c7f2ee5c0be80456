// Shared sizes and field positions of the Bimini-SDE slice
package bimini_pkg;

  // Pixel lanes, 4 planned; the RTL is written for 4 and 2
  localparam int LANES = 4;
  localparam int CANDIDATE_CYCLES = 16 / LANES;
  localparam int LINE_PARTS = 4 / LANES;
  localparam int PHASE_BITS = (LANES == 2) ? 3 : 2;

  // Features
  localparam int FEATURE_BITS = 64;
  localparam int CHANNELS = 8;
  localparam int CHANNEL_BITS = 8;

  // Right-image ring
  localparam int BANKS = 8;
  localparam int RING_POSITIONS = 480;
  localparam int RING_WORDS = RING_POSITIONS / BANKS;

  // Hypothesis fields
  localparam int D0_LSB = 0;
  localparam int A_LSB = 12;
  localparam int B_LSB = 24;
  localparam int COST_LSB = 36;
  localparam int SOURCE_LSB = 51;
  localparam int ROW_LSB = 54;
  localparam int FIELD_BITS = 12;
  localparam int COST_BITS = 15;
  localparam int SOURCE_BITS = 3;
  localparam int ROW_BITS = 8;
  localparam int PLANE_BITS = 36;
  localparam int SLOPE_BITS = 10;

  // Source codes
  localparam logic [2:0] SOURCE_OWN = 3'd0;
  localparam logic [2:0] SOURCE_RIGHT = 3'd1;
  localparam logic [2:0] SOURCE_LOWER = 3'd2;
  localparam logic [2:0] SOURCE_UPPER = 3'd3;
  localparam logic [2:0] SOURCE_LEFT = 3'd4;
  localparam logic [2:0] SOURCE_INIT = 3'd5;

  // Candidate source selects of the warp
  localparam logic [1:0] FROM_ROWS = 2'd0;
  localparam logic [1:0] FROM_OWN = 2'd1;
  localparam logic [1:0] FROM_WINNER = 2'd2;
  localparam logic [1:0] FROM_INIT = 2'd3;

endpackage
