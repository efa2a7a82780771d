// Klondike-DWP shared sizes
package dwp_pkg;

  // cache geometry
  // Set from the first synthesis: 2 ways gave the channel count nearest the plan's estimate.
  localparam int WAYS = 2;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int TILE_X_BITS = 6;
  localparam int TILE_Y_BITS = 9;

  // reorder buffer
  localparam int ROB_DEPTH = 32;
  localparam int ROB_WIDTH = 46;

  // miss queue
  localparam int MQ_DEPTH = 8;
  localparam int MESH_TAG = 8;

  // channel macros, in BIST numbering
  localparam int MACROS = 10;

endpackage
