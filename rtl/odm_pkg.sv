package odm_pkg;

  localparam int TRIBUTARIES = 4;
  localparam int TRIB_W = 3;
  localparam int SLOTS = 80;
  localparam int SLOT_W = 7;
  localparam int CM_W = 14;
  localparam int ACC_W = 16;
  localparam int GMP_P = 15200;

  localparam int WORD_W = 128;
  localparam int WORD_BYTES = 16;
  localparam int BLOCK_W = 66;

  localparam int PORT_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 40;

  localparam int RESET_STRETCH = 8;

endpackage
