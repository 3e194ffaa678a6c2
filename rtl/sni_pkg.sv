package sni_pkg;

  localparam int LANES = 4;
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_BITS = 256;
  localparam int SIDE_BITS = 64;

  // seg_side fields
  localparam int SIDE_HANDLE_LSB = 0;
  localparam int SIDE_SEQ_LSB = 16;
  localparam int SIDE_LEN_LSB = 48;
  localparam int SIDE_FIRST = 54;
  localparam int SIDE_LAST = 55;
  localparam int SIDE_OPEN = 56;
  localparam int SIDE_CLOSE = 57;
  localparam int SIDE_RESERVED_LSB = 58;

  // flow control toward the lanes
  localparam int LANE_CREDITS = 8;

  // name store
  localparam int NAME_WORDS = 64;
  localparam int NAME_MAX_BYTES = 255;
  localparam int NAME_MAX_WORDS = 8;

  // record status bits
  localparam int ST_FOUND = 0;
  localparam int ST_TRUNC = 1;
  localparam int ST_ECH = 2;
  localparam int ST_NOT_CH = 3;
  localparam int ST_OVERRUN = 4;
  localparam int ST_TIMEOUT = 5;
  localparam int ST_CLOSED_EARLY = 6;
  localparam int ST_NO_CONTEXT = 7;

  // top macros, BIST fail bit order; lane l holds bits 3 + 10*l upward
  localparam int TOP_MACROS = 3;
  localparam int MACRO_STAGE0 = 0;
  localparam int MACRO_STAGE1 = 1;
  localparam int MACRO_NAMES = 2;
  localparam int ALL_MACROS = 43;

  // scan chains at the top level, in a lane and in total
  // the lane's count is repeated here, since not every reader takes one package's constant into another,
  // and must equal the lane package's SCAN_CHAINS_LANE
  localparam int SCAN_CHAINS_TOP = 30;
  localparam int LANE_SCAN_CHAINS = 58;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + LANES * LANE_SCAN_CHAINS;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CORE_STATE = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h008;
  localparam logic [11:0] REG_IDLE_TIMEOUT = 12'h040;
  localparam logic [11:0] REG_BIST_CTRL = 12'h044;
  localparam logic [11:0] REG_BIST_STATUS = 12'h048;
  localparam logic [11:0] REG_BIST_FAIL0 = 12'h04c;
  localparam logic [11:0] REG_BIST_FAIL1 = 12'h050;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h054;
  localparam logic [11:0] REG_SEG_BEATS = 12'h080;
  localparam logic [11:0] REG_RULE_DROPS = 12'h084;
  localparam logic [11:0] REG_RECORDS_OUT = 12'h088;
  localparam logic [11:0] REG_NAMES_TRUNCATED = 12'h08c;
  localparam logic [11:0] REG_LANE_BASE = 12'h100;
  localparam int REG_LANE_STRIDE = 'h40;

  localparam logic [31:0] ID_VALUE = 32'h534e_4901;
  // idle timeout in units of 64 core cycles, 0 disables
  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'h0400;

endpackage
