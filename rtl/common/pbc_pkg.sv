package pbc_pkg;

  // strip size
  localparam int LANES = 5;

  // tiler stream
  localparam int TILER_W = 256;
  localparam int SLOT_W = 128;
  localparam int TAG_W = 3;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_TRI = 2'd1;
  localparam logic [1:0] SLOT_CFG = 2'd2;
  localparam logic [1:0] SLOT_BAD = 2'd3;

  localparam logic [3:0] CFG_BASE = 4'd0;
  localparam logic [3:0] CFG_END = 4'd1;
  localparam logic [3:0] CFG_SIZE = 4'd2;
  localparam logic [3:0] CFG_VSEED = 4'd3;
  localparam logic [3:0] CFG_ESEED = 4'd4;
  localparam logic [3:0] CFG_LIMIT = 4'd5;

  // parameter buffer
  localparam int ADDR_W = 34;
  localparam int WORD_W = 256;
  localparam int SIZE_W = 16;
  localparam int MIN_REGION = 34;
  localparam int LIST_WORDS = 32;
  localparam int CODE_WORD0 = 33;

  localparam logic [ADDR_W-1:0] RESET_BASE = '0;
  localparam logic [ADDR_W-1:0] RESET_END = '1;
  localparam logic [SIZE_W-1:0] RESET_SIZE = 16'd133;
  localparam logic [8:0] RESET_LIMIT = 9'd256;

  // distributor to lane records, two beats of REC_BEAT_W
  localparam int REC_W = 144;
  localparam int REC_BEAT_W = 72;

  localparam logic [1:0] REC_TRI = 2'd0;
  localparam logic [1:0] REC_START = 2'd1;
  localparam logic [1:0] REC_CFG = 2'd2;
  localparam logic [1:0] REC_CLOSE = 2'd3;

  // lane to packer code beats
  localparam int CODE_W = 64;
  localparam int CODE_LEN_W = 7;
  localparam int CODE_KIND_W = 3;

  localparam logic [1:0] BEAT_START = 2'd0;
  localparam logic [1:0] BEAT_CODE = 2'd1;
  localparam logic [1:0] BEAT_LIST = 2'd2;
  localparam logic [1:0] BEAT_END = 2'd3;

  // credits and queue depths
  localparam int DIST_QUEUE_RECORDS = 32;
  localparam int TRI_CREDITS = 8;
  localparam int CODE_CREDITS = 16;
  localparam int WR_CREDITS = 8;
  localparam int L2_CREDIT_W = 8;

  // reset stretch and corridor pipeline
  localparam int RESET_STRETCH = 32;
  localparam int CORRIDOR_STAGES = 1;

  // scan
  localparam int TOP_CHAINS = 8;
  localparam int PART_CHAINS = 4;

  // code fields
  localparam int SLOT_W_BITS = 8;
  localparam int TRI_CODE_MAX = 100;

endpackage
