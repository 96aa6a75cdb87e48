package fsed_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int LINE_BUFFERS = 4;
  localparam int BUF_BITS = 2;
  localparam int WINDOW = 8 * LINE_BUFFERS;
  localparam int TAGS = 64;
  localparam int CREDIT_MAX = 32;

  // scan
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
