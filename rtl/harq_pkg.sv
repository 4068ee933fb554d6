package harq_pkg;

  // Block sizes
  localparam int CHANNELS = 4;
  localparam int LANES = 4;
  localparam int BEAT_LLRS = 8;
  localparam int GROUP_LLRS = 32;
  localparam int GROUP_BEATS = GROUP_LLRS / BEAT_LLRS;
  localparam int CODEBLOCKS = 128;
  localparam int MAX_GROUPS = 1023;

  // LLR formats
  localparam int LLR_IN_BITS = 6;
  localparam int LLR_OUT_BITS = 7;
  localparam int MAG_BITS = 6;
  localparam int MAG_MAX = 63;
  localparam int IN_BEAT_BITS = BEAT_LLRS * LLR_IN_BITS;
  localparam int OUT_BEAT_BITS = BEAT_LLRS * LLR_OUT_BITS;
  localparam int TAG_BITS = 16;

  // Tag fields
  localparam int TAG_KIND_LSB = 14;
  localparam int TAG_LAST_BIT = 13;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Header payload, in the LLR field of a header beat
  localparam int HDR_ID_LSB = 0;
  localparam int HDR_NDI_BIT = 7;
  localparam int HDR_GROUPS_LSB = 8;

  // Configuration payload, in the LLR field of a configuration beat
  localparam int CFG_OP_LSB = 0;
  localparam int CFG_ARG_LSB = 8;
  localparam logic [3:0] CFG_STEER = 4'd1;
  localparam logic [3:0] CFG_POOL_LOW = 4'd2;
  localparam logic [3:0] CFG_RELEASE = 4'd3;
  localparam logic [3:0] CFG_CLEAR = 4'd4;

  // Code
  localparam int PREFIX_LIMIT = 5;
  localparam int K_MAX = 5;
  localparam int K_RAW = 7;
  localparam int RAW_LLR_BITS = 7;
  localparam int RAW_BODY_BITS = GROUP_LLRS * RAW_LLR_BITS;
  localparam int MAX_CODED_BITS = 224;
  localparam int GROUP_HEADER_BITS = 13;
  localparam int MAX_GROUP_BITS = GROUP_HEADER_BITS + RAW_BODY_BITS;
  localparam int MAX_CODEWORD_BITS = 12;
  localparam int COUNT_LIMIT = 256;
  localparam int ACC_BITS = 14;
  localparam int CNT_BITS = 8;

  // Pages and memories
  localparam int WORD_BITS = 64;
  localparam int PAGE_WORDS = 64;
  localparam int PAGE_BITS = PAGE_WORDS * WORD_BITS;
  localparam int LANE_BANKS = 8;
  localparam int LANE_PAGES = 32;
  localparam int POOL_BANKS = 4;
  localparam int POOL_PAGES = 16;
  localparam int POOL_FIRST_PAGE = LANES * LANE_PAGES;
  localparam int PAGES = POOL_FIRST_PAGE + POOL_PAGES;
  localparam int PAGE_ID_BITS = 8;
  localparam int STREAM_BITS = 18;
  localparam int GROUPS_BITS = 10;
  localparam int BEATS_BITS = 12;
  localparam int ID_BITS = 7;
  localparam int TX_BITS = 3;
  localparam int POOL_LATENCY = 3;

  // Descriptor word
  localparam int DESC_BITS = 64;
  localparam int DESC_VALID_BIT = 0;
  localparam int DESC_HOME_LSB = 1;
  localparam int DESC_HEAD_LSB = 3;
  localparam int DESC_STREAM_LSB = 11;
  localparam int DESC_GROUPS_LSB = 29;
  localparam int DESC_ACC_LSB = 39;
  localparam int DESC_CNT_LSB = 53;
  localparam int DESC_TX_LSB = 61;

  // Scan chains
  localparam int LANE_CHAINS = 8;
  localparam int TOP_OWN_CHAINS = 8;
  localparam int TOP_CHAINS = LANES * LANE_CHAINS + TOP_OWN_CHAINS;

  // Status
  localparam int POOL_COUNT_BITS = 5;
  localparam int ERROR_COUNT_BITS = 4;

endpackage
