package hmp_pkg;

  // Lane count, 2 to 6
  localparam int LANES = 4;

  // Record and hint widths
  localparam int REC_W = 128;
  localparam int HINT_W = 256;

  // Field SRAMs
  localparam int STAT_BANKS = 8;
  localparam int MODE_BANKS = 4;
  localparam int FIELD_AW = 8;
  localparam int FIELD_DW = 128;

  // Row window: units of 48 bits, statistics slot low
  localparam int WIN_UNITS = 2 * LANES + 1;
  localparam int UNIT_W = 48;
  localparam int WIN_W = UNIT_W * WIN_UNITS;

  // Cycles from a read request to its window
  localparam int FIELD_READ_LATENCY = 5;

  // Node SRAMs
  localparam int NODE_AW = 7;
  localparam int NODE_DW = 64;
  localparam int NODES = 85;

  // Scores and thresholds
  localparam int SCORE_W = 14;

  // Leaf results
  localparam int LEAF_SUM_W = 18;
  localparam int VOTE_W = 10;

  // Active configuration
  typedef struct packed {
    logic [9:0]  width;
    logic [9:0]  height;
    logic [1:0]  ctu_code;
    logic [9:0]  step;
    logic [10:0] phase_x;
    logic [10:0] phase_y;
    logic [6:0]  tgt_w;
    logic [6:0]  tgt_h;
    logic [4:0]  pitch32;
    logic [5:0]  ring_rows;
  } cfg_t;

  // Staging registers, on s_axi_aclk
  typedef struct packed {
    logic [9:0]  width;
    logic [9:0]  height;
    logic [1:0]  ctu_code;
    logic [9:0]  step;
    logic [10:0] phase_x;
    logic [10:0] phase_y;
    logic [6:0]  tgt_w;
    logic [6:0]  tgt_h;
    logic [2:0][SCORE_W-1:0] thr_lo;
    logic [2:0][SCORE_W-1:0] thr_hi;
    logic [6:0]  node_index;
    logic        node_bank;
  } stage_t;

  // Core registers, on clk, read through the AXI read multiplexer
  typedef struct packed {
    logic [2:0]  status;
    logic [2:0]  error;
    logic [63:0] node_data;
    logic [31:0] rec_count;
    logic [31:0] hint_count;
    logic [31:0] ctu_count;
  } core_regs_t;

  // Reset setting: 1920x1080 HEVC to 960x540
  localparam logic [9:0]  RESET_WIDTH = 10'd240;
  localparam logic [9:0]  RESET_HEIGHT = 10'd135;
  localparam logic [1:0]  RESET_CTU_CODE = 2'd2;
  localparam logic [9:0]  RESET_STEP = 10'd512;
  localparam logic [6:0]  RESET_TGT_W = 7'd15;
  localparam logic [6:0]  RESET_TGT_H = 7'd9;
  localparam logic [13:0] RESET_THR_LO = 14'd256;
  localparam logic [13:0] RESET_THR_HI = 14'd4096;

endpackage
