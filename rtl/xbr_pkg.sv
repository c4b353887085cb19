// Hornby-XBR sizes

package xbr_pkg;

  // Ports and tiles
  localparam int NUM_PORTS    = 32;
  localparam int NUM_TILES    = 8;
  localparam int TILE_OUTPUTS = 4;
  localparam int NUM_OUTPUTS  = NUM_TILES * TILE_OUTPUTS;

  // Port fields
  localparam int DATA_W      = 32;
  localparam int DEST_W      = 5;
  localparam int CLASS_W     = 2;
  localparam int NUM_CLASSES = 4;
  localparam int PORT_W      = 5;

  // Cells and output buffering
  localparam int CELL_BEATS  = 8;
  localparam int FIFO_DEPTH  = 16;
  localparam int CREDIT_POOL = 32;

endpackage
