// Shared sizes, command fields and live configuration
package mtc_pkg;

  // widths
  localparam int CMD_W = 64;
  localparam int TS_W = 64;
  localparam int WORD_W = 128;
  localparam int ADDR_W = 35;
  localparam int TAG_W = 16;
  localparam int KEY_W = 7;
  localparam int MAX_FILTERS = 28;
  localparam int NUM_SEQ = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int SKID_DEPTH = 16;

  // command word fields
  localparam int OPC_HI = 63;
  localparam int OPC_LO = 59;
  localparam int RANK_BIT = 58;
  localparam int BG_HI = 57;
  localparam int BG_LO = 55;
  localparam int BANK_HI = 54;
  localparam int BANK_LO = 53;
  localparam int ROW_HI = 52;
  localparam int ROW_LO = 35;
  localparam int COL_HI = 34;
  localparam int COL_LO = 24;
  localparam int TAG_HI = 23;
  localparam int TAG_LO = 8;
  localparam int FLAGS_HI = 7;
  localparam int FLAGS_LO = 0;

  // word header
  localparam int PAYLOAD_W = 119;
  localparam int CHAN_HI = 127;
  localparam int CHAN_LO = 126;
  localparam int OFFS_HI = 125;
  localparam int OFFS_LO = 119;
  localparam logic [6:0] OFFS_NONE = 7'd127;
  localparam logic [6:0] OFFS_NULL = 7'd126;

  // record lengths
  localparam int DELTA_MIN_BITS = 35;
  localparam int ABS_BITS = 131;
  localparam int MARKER_BITS = 83;

  // live configuration of one filter
  typedef struct packed {
    logic enable;
    logic [1:0] sc_enable;
    logic [31:0] opmask;
    logic [ADDR_W-1:0] addr_lo;
    logic [ADDR_W-1:0] addr_hi;
    logic [TAG_W-1:0] tag_lo;
    logic [TAG_W-1:0] tag_hi;
  } filter_cfg_t;

  // live configuration of one sequencer
  typedef struct packed {
    logic [31:0] mask_a;
    logic [15:0] count_a;
    logic [31:0] mask_b;
    logic [15:0] count_b;
    logic [4:0] action;
  } seq_cfg_t;

  // sequencer action bits
  localparam int ACT_START = 0;
  localparam int ACT_STOP = 1;
  localparam int ACT_PULSE = 2;
  localparam int ACT_UP = 3;
  localparam int ACT_REARM = 4;

  // event vector bits
  localparam int EV_XTRIG = 28;
  localparam int EV_DOWN = 29;

endpackage
