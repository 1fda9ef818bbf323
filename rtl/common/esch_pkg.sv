package esch_pkg;

  // sizing
  localparam int ECID_W = 11;
  localparam int NUM_ECID = 2048;
  localparam int NUM_LINKS = 4;

  // lengths, counts and accounting
  localparam int LEN_W = 14;
  localparam int CNT_W = 3;
  localparam int CNT_MAX = 7;
  localparam int ACC_W = 18;
  localparam int STAMP_W = 11;
  localparam int TIME_W = 18;

  // queue manager contract
  localparam int ANSWER_LATENCY_MAX = 5;
  localparam int OUTSTANDING_MAX = 8;

  // state word: tokens, deficit, head length, packet count, last refill time
  localparam int ST_TOKENS_LSB = 46;
  localparam int ST_DEFICIT_LSB = 28;
  localparam int ST_HEAD_LSB = 14;
  localparam int ST_COUNT_LSB = 11;
  localparam int ST_STAMP_LSB = 0;

  // state banks
  localparam int NUM_BANKS = 16;
  localparam int BANK_ADDR_W = 7;

  // parameter entry: rate in bytes per ts_clk tick with 7 fraction bits,
  // burst in 512-byte units, quantum in 64-byte units less one
  localparam int RATE_W = 16;
  localparam int RATE_FRAC = 7;
  localparam int BURST_W = 8;
  localparam int BURST_SHIFT = 9;
  localparam int QUANTUM_W = 8;
  localparam int QUANTUM_SHIFT = 6;
  localparam int PRM_RATE_LSB = 16;
  localparam int PRM_BURST_LSB = 8;
  localparam int PRM_QUANTUM_LSB = 0;
  localparam int NUM_PARAM_RAMS = 4;

  // leaf bitmap: word w holds E-CIDs 32w to 32w+31
  localparam int LEAF_WORDS = 64;
  localparam int LEAF_ADDR_W = 6;
  localparam int LEAF_PAUSED_LSB = 32;

  // pb_enq message
  localparam int ENQ_FLAG_BIT = 63;
  localparam int ANS_FLAG_BIT = 62;
  localparam int ENQ_ECID_LSB = 51;
  localparam int ENQ_HEAD_LSB = 37;
  localparam int ENQ_COUNT_LSB = 34;
  localparam int ANS_TRUE_LSB = 20;
  localparam int ANS_HEAD_LSB = 6;
  localparam int ANS_COUNT_LSB = 3;

  // pb_deq command
  localparam int DEQ_ECID_LSB = 14;
  localparam int DEQ_LEN_LSB = 0;

  // pause message
  localparam int PAUSE_ECID_LSB = 16;
  localparam int PAUSE_QUANTA_W = 16;

  // configuration packets
  localparam logic [7:0] CFG_OP_WRITE = 8'h01;
  localparam logic [7:0] CFG_OP_READ = 8'h02;
  localparam logic [7:0] CFG_OP_ANSWER = 8'h80;
  localparam int CFG_OP_LSB = 56;
  localparam int CFG_TAG_LSB = 48;
  localparam int CFG_TARGET_LSB = 44;
  localparam int CFG_TABLE_LSB = 40;
  localparam int CFG_STATUS_LSB = 32;
  localparam int CFG_INDEX_W = 32;
  localparam logic [3:0] CFG_TARGET_TOP = 4'd4;
  localparam logic [7:0] CFG_OK = 8'h00;
  localparam logic [7:0] CFG_BAD_OPCODE = 8'h01;
  localparam logic [7:0] CFG_BAD_TABLE = 8'h02;
  localparam logic [7:0] CFG_BAD_INDEX = 8'h03;
  localparam logic [7:0] CFG_BAD_LENGTH = 8'h04;
  localparam logic [7:0] CFG_READ_ONLY = 8'h05;

  // slice tables
  localparam logic [1:0] SLICE_TABLE_PARAM = 2'd0;
  localparam logic [1:0] SLICE_TABLE_STATE = 2'd1;
  localparam logic [1:0] SLICE_TABLE_LEAF = 2'd2;

  // top tables
  localparam logic [3:0] TOP_TABLE_PAUSE = 4'd0;
  localparam logic [3:0] TOP_TABLE_TIME = 4'd1;

  // pause tracker entry: armed and expiry
  localparam int PAUSE_ENTRY_W = 19;

  // pass-through bus
  localparam int META_W = 640;

  // scan chains
  localparam int SLICE_CHAINS = 12;
  localparam int TOP_CORE_CHAINS = 6;
  localparam int TOP_TS_CHAINS = 1;
  localparam int BLOCK_CHAINS = NUM_LINKS * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_TS_CHAINS;

endpackage
