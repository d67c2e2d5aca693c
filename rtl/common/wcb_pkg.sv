// Widths and credit counts shared by the top and the partitions
package wcb_pkg;

  localparam int SLICES = 8;
  localparam int TAG_WIDTH = 31;
  localparam int FEED_ADDR_WIDTH = 32;
  localparam int MESH_ADDR_WIDTH = 35;
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_BITS = 256;
  localparam int ID_WIDTH = 8;
  localparam int DEVICES = 10;
  localparam int CODED_BEAT_BITS = 320;
  localparam int ENTRY_INDEX_WIDTH = 6;

  // Entries of a slice's table, as wcb_slice's ENTRIES sets them (48 to 64)
  localparam int ENTRIES = 48;

  // Credits each sender holds after reset
  localparam int INGRESS_CREDITS = 8;
  localparam int REQUEST_CREDITS = 8;
  localparam int DRAIN_CREDITS = 8;

  // Register reset values
  // HIGH_WATERMARK eight below the table size, so that a full slice drains
  localparam logic [6:0] WATERMARK_RESET = 7'(ENTRIES - 8);
  localparam logic [15:0] AGE_PERIOD_RESET = 16'd1024;
  localparam logic [3:0] NO_MARK = 4'hF;

  localparam int LOG_DEPTH = 16;

  // Cycles from a codeword at the decoder input to its corrected bytes
  localparam int DECODE_LATENCY = 2;

endpackage
