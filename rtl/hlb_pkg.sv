// Sizes and field layouts shared by both levels.
package hlb_pkg;

  // SIZING
  localparam int BG_QUEUE_DEPTH = 5;  // entries per bank-group queue, 3 to 10

  // FIXED SIZES
  localparam int REQUESTERS = 4;
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = 16;
  localparam int LOCAL_CHANNELS = 4;
  localparam int BANK_GROUPS = 4;
  localparam int BANKS = 16;
  localparam int WINDOWS = 64;
  localparam int WINDOW_MEMBERS_MAX = 8;
  localparam int ROB_SLOTS = 256;
  localparam int TS_ENTRIES = 32;
  localparam int SCORE_WIDTH = 8;
  localparam int CHAN_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int ALL_SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * CHAN_SCAN_CHAINS;

  // PORT WIDTHS
  localparam int HDR_WIDTH = 96;
  localparam int REC_WIDTH = 64;
  localparam int CMD_WIDTH = 72;
  localparam int CPL_WIDTH = 40;
  localparam int STS_WIDTH = 32;
  localparam int LANE_WIDTH = 87;
  localparam int ROB_TAG_WIDTH = 10;
  localparam int CREDIT_WIDTH = $clog2(BG_QUEUE_DEPTH + 1);

  // RESET TIMING
  localparam int DIV_RESET_CYCLES = 32;  // core cycles the divided reset stays low after the dividers start
  localparam int DIV_SYNC_FIRST = 8;     // earliest first div_sync after the top leaves reset

  // REQUEST HEADER
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_WRITE = 40;
  localparam int HDR_DIRECT = 41;
  localparam int HDR_DIRECT_LSB = 42;
  localparam int HDR_TXN_LSB = 48;
  localparam int HDR_HANDLE_LSB = 64;

  // REQUEST LANE
  localparam int LANE_CHAN_LSB = 0;
  localparam int LANE_BG_LSB = 2;
  localparam int LANE_BANK_LSB = 4;
  localparam int LANE_ROW_LSB = 6;
  localparam int LANE_COL_LSB = 21;
  localparam int LANE_WRITE = 27;
  localparam int LANE_DIRECT = 28;
  localparam int LANE_HANDLE_LSB = 29;
  localparam int LANE_ROB_LSB = 61;
  localparam int LANE_TXN_LSB = 71;

  // COMMAND
  localparam int CMD_TAG_LSB = 0;
  localparam int CMD_WRITE = 5;
  localparam int CMD_BG_LSB = 6;
  localparam int CMD_BANK_LSB = 8;
  localparam int CMD_ROW_LSB = 10;
  localparam int CMD_COL_LSB = 25;
  localparam int CMD_DIRECT = 31;
  localparam int CMD_HANDLE_LSB = 32;
  localparam int CMD_SLOT_LSB = 64;

  // CONTROLLER COMPLETION AND STATUS
  localparam int CPL_TAG_LSB = 0;
  localparam int CPL_STATUS_LSB = 5;
  localparam int CPL_INFO_LSB = 8;
  localparam int STS_BUSY_LSB = 0;
  localparam int STS_OCC_LSB = 16;
  localparam int STS_THROTTLE_LSB = 24;

  // COMPLETION RECORD
  localparam int REC_TXN_LSB = 0;
  localparam int REC_WRITE = 16;
  localparam int REC_STATUS_LSB = 17;
  localparam int REC_CHAN_LSB = 20;
  localparam int REC_PART_LSB = 22;
  localparam int REC_LATENCY_LSB = 24;
  localparam int REC_INFO_LSB = 32;

endpackage
