package hiz_pkg;

  // sizes
  localparam int QUAD_W = 112;
  localparam int META_W = 58;
  localparam int CPL_W = 96;
  localparam int RESULT_W = 16;
  localparam int BS_REQ_W = 79;
  localparam int BS_FILL_W = 78;
  localparam int L2_W = 128;
  localparam int CFG_ADDR_W = 4;
  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 11;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;
  localparam int CREDITS = 16;
  localparam int AXI_ADDR_W = 12;

  // quad, as it enters and leaves the cluster
  typedef struct packed {
    logic [3:0]  slope_exp;
    logic        bank;
    logic        back_facing;
    logic [19:0] dzdy;
    logic [19:0] dzdx;
    logic [27:0] z0;
    logic [3:0]  mask;
    logic [11:0] qy;
    logic [11:0] qx;
    logic [9:0]  tag;
  } quad_t;

  // tile metadata
  typedef struct packed {
    logic [7:0]  stencil;
    logic        const_stencil;
    logic        plane;
    logic [23:0] zmax;
    logic [23:0] zmin;
  } meta_t;

  typedef struct packed {
    logic [9:0] ty;
    logic [9:0] tx;
  } tile_t;

  // completion from the read-modify-write unit
  typedef struct packed {
    logic [17:0] reserved;
    meta_t       meta;
    tile_t       tile;
  } cpl_t;

  // result to shader launch
  typedef enum logic [1:0] {
    VERDICT_NONE      = 2'd0,
    VERDICT_ACCEPT    = 2'd1,
    VERDICT_REJECT    = 2'd2,
    VERDICT_AMBIGUOUS = 2'd3
  } verdict_t;

  typedef struct packed {
    logic [3:0] shade_mask;
    verdict_t   verdict;
    logic [9:0] tag;
  } result_t;

  // slice to backing store
  typedef enum logic {
    BS_READ  = 1'b0,
    BS_WRITE = 1'b1
  } bs_kind_t;

  typedef struct packed {
    meta_t    meta;
    tile_t    tile;
    bs_kind_t kind;
  } bs_req_t;

  typedef struct packed {
    meta_t meta;
    tile_t tile;
  } bs_fill_t;

  // compare functions, for depth and stencil
  typedef enum logic [2:0] {
    CMP_NEVER    = 3'd0,
    CMP_LESS     = 3'd1,
    CMP_EQUAL    = 3'd2,
    CMP_LEQUAL   = 3'd3,
    CMP_GREATER  = 3'd4,
    CMP_NOTEQUAL = 3'd5,
    CMP_GEQUAL   = 3'd6,
    CMP_ALWAYS   = 3'd7
  } cmp_t;

  // stencil operations
  typedef enum logic [2:0] {
    SOP_KEEP      = 3'd0,
    SOP_ZERO      = 3'd1,
    SOP_REPLACE   = 3'd2,
    SOP_INCR      = 3'd3,
    SOP_DECR      = 3'd4,
    SOP_INVERT    = 3'd5,
    SOP_INCR_WRAP = 3'd6,
    SOP_DECR_WRAP = 3'd7
  } sop_t;

  typedef struct packed {
    logic [7:0] write_mask;
    logic [7:0] read_mask;
    logic [7:0] reference;
    sop_t       pass_op;
    sop_t       depth_fail_op;
    sop_t       fail_op;
    cmp_t       func;
  } stencil_state_t;

  // one draw-state bank
  typedef struct packed {
    stencil_state_t back;
    stencil_state_t front;
    logic           stencil_enable;
    logic           depth_write;
    logic           depth_test;
    cmp_t           depth_func;
  } draw_state_t;

  // cfg_addr words; {bank, word}
  localparam logic [2:0] CFG_DEPTH = 3'd0;
  localparam logic [2:0] CFG_FRONT_OPS = 3'd1;
  localparam logic [2:0] CFG_FRONT_MASKS = 3'd2;
  localparam logic [2:0] CFG_BACK_OPS = 3'd3;
  localparam logic [2:0] CFG_BACK_MASKS = 3'd4;
  localparam logic [3:0] CFG_FLUSH = 4'hf;

  // L2 channel
  localparam logic [1:0] L2_KIND_READ = 2'b01;
  localparam logic [1:0] L2_KIND_WRITE = 2'b10;

  // AXI4-Lite register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00c;
  localparam logic [11:0] REG_L2_BASE = 12'h010;
  localparam logic [11:0] REG_ERR_CPL = 12'h014;
  localparam logic [11:0] REG_ERR_FILL = 12'h018;
  localparam logic [11:0] REG_ERR_CREDIT = 12'h01c;
  localparam logic [11:0] REG_BANK0 = 12'h040;
  localparam logic [11:0] REG_BANK1 = 12'h060;
  localparam logic [11:0] REG_SLICE_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4849_5a01;

endpackage
