package sni_lane_pkg;

  // contexts per lane, 6 to 12 allowed
  localparam int CONTEXTS = 8;
  localparam int CTX_BITS = 4;

  // window
  localparam int BANK_ROWS = 128;
  localparam int ROWS_PER_CTX = BANK_ROWS / CONTEXTS;
  localparam int ROW_BITS = 7;
  localparam int ROW_BYTES = 32;
  localparam int MACROS_PER_BANK = 4;
  localparam int VMAP_WORDS = 64;

  // row states
  localparam logic [1:0] ROW_EMPTY = 2'd0;
  localparam logic [1:0] ROW_PARTIAL = 2'd1;
  localparam logic [1:0] ROW_COMPLETE = 2'd2;

  // in-order queue
  localparam int IQ_DEPTH = 7;
  localparam logic [2:0] IQ_DATA = 3'd0;
  localparam logic [2:0] IQ_OPEN = 3'd1;
  localparam logic [2:0] IQ_CLOSE = 3'd2;
  localparam logic [2:0] IQ_TIMEOUT = 3'd3;
  localparam logic [2:0] IQ_NOCTX = 3'd4;
  localparam logic [2:0] IQ_DATA_CLOSE = 3'd5;
  localparam logic [2:0] IQ_DATA_TIMEOUT = 3'd6;

  // lane register block, word addresses
  localparam int LREG_LATENCY = 3;
  localparam logic [5:0] LREG_TIMEOUT = 6'h00;
  localparam logic [5:0] LREG_BEATS = 6'h01;
  localparam logic [5:0] LREG_UNKNOWN_DROPS = 6'h02;
  localparam logic [5:0] LREG_STALE_DROPS = 6'h03;
  localparam logic [5:0] LREG_BYTES_BELOW = 6'h04;
  localparam logic [5:0] LREG_BYTES_BEYOND = 6'h05;
  localparam logic [5:0] LREG_CONFLICTS = 6'h06;
  localparam logic [5:0] LREG_OPENS = 6'h07;
  localparam logic [5:0] LREG_NO_CONTEXT = 6'h08;
  localparam logic [5:0] LREG_TIMEOUTS = 6'h09;
  localparam logic [5:0] LREG_RECORDS = 6'h0a;

  // lane macros, BIST fail bit order
  localparam int LANE_MACROS = 10;
  localparam int MACRO_BANK0_DATA = 0;
  localparam int MACRO_BANK1_DATA = 4;
  localparam int MACRO_VMAP0 = 8;
  localparam int MACRO_VMAP1 = 9;

  // scan chains of one lane
  localparam int SCAN_CHAINS_LANE = 58;

endpackage
