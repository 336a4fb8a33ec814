package mld_pkg;

  // block sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_LDS = 4;
  localparam int LD_W = 4;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int TAG_W = 16;
  localparam int BEAT_W = 256;
  localparam int SRC_W = 3;
  localparam int FAB_CREDITS = 16;
  localparam int OFFER_DEPTH = 3;
  localparam int CFG_ADDR_W = 10;

  // host request header, as carried on host_hdr
  typedef struct packed {
    logic [45:0] addr;
    logic [15:0] tag;
    logic [3:0]  ld;
    logic [3:0]  opcode;
    logic        write;
    logic [1:0]  meta_field;
    logic [1:0]  meta_value;
  } host_hdr_t;

  localparam int HDR_W = $bits(host_hdr_t);

  // translated header, as stored per slot and sent on fab_req_hdr
  typedef struct packed {
    logic [32:0] dpa_high;
    logic [1:0]  dpa_low;
    logic [15:0] tag;
    logic [3:0]  ld;
    logic [3:0]  opcode;
    logic        write;
    logic [1:0]  meta_field;
    logic [1:0]  meta_value;
  } fab_hdr_t;

  localparam int FAB_HDR_W = $bits(fab_hdr_t);

  // error causes
  localparam logic [3:0] CAUSE_NONE = 4'd0;
  localparam logic [3:0] CAUSE_LD_RANGE = 4'd1;
  localparam logic [3:0] CAUSE_LD_DISABLED = 4'd2;
  localparam logic [3:0] CAUSE_LD_RESET = 4'd3;
  localparam logic [3:0] CAUSE_NO_CREDIT = 4'd4;
  localparam logic [3:0] CAUSE_DECODE_MISS = 4'd5;
  localparam logic [3:0] CAUSE_WAY = 4'd6;
  localparam logic [3:0] CAUSE_BOUNDS = 4'd7;
  localparam logic [3:0] CAUSE_KILLED = 4'd8;

  // interleave ways, as coded in DEC_CTRL
  localparam logic [3:0] WAYS_1 = 4'd0;
  localparam logic [3:0] WAYS_2 = 4'd1;
  localparam logic [3:0] WAYS_4 = 4'd2;
  localparam logic [3:0] WAYS_8 = 4'd3;
  localparam logic [3:0] WAYS_16 = 4'd4;
  localparam logic [3:0] WAYS_3 = 4'd8;
  localparam logic [3:0] WAYS_6 = 4'd9;
  localparam logic [3:0] WAYS_12 = 4'd10;

  // per-LD register words, cfg_addr[5:0]
  localparam logic [5:0] REG_LD_CTRL = 6'd0;
  localparam logic [5:0] REG_LD_STATUS = 6'd1;
  localparam logic [5:0] REG_PART_BASE = 6'd2;
  localparam logic [5:0] REG_PART_SIZE = 6'd3;
  localparam logic [5:0] REG_DEC0_BASE = 6'd4;
  localparam logic [5:0] REG_DEC0_SIZE = 6'd5;
  localparam logic [5:0] REG_DEC0_SKIP = 6'd6;
  localparam logic [5:0] REG_DEC0_CTRL = 6'd7;
  localparam logic [5:0] REG_DEC1_BASE = 6'd8;
  localparam logic [5:0] REG_DEC1_SIZE = 6'd9;
  localparam logic [5:0] REG_DEC1_SKIP = 6'd10;
  localparam logic [5:0] REG_DEC1_CTRL = 6'd11;

endpackage
