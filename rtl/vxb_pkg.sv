// ============================================================================
// vxb_pkg.sv
// Shared sizes and payload types
// ============================================================================

package vxb_pkg;

  // Register file geometry
  localparam int NUM_LANES      = 8;
  localparam int LANES_PER_PAIR = 2;
  localparam int NUM_PAIRS      = 4;
  localparam int READ_PORTS     = 3;
  localparam int NUM_BANKS      = 4;
  localparam int DATA_W         = 64;
  localparam int REG_W          = 5;
  localparam int WORD_W         = 5;
  localparam int ADDR_W         = REG_W + WORD_W;
  localparam int ROW_W          = 8;
  localparam int BANK_W         = 2;
  localparam int LANE_W         = 3;
  localparam int OFFSET_W       = 3;
  localparam int VL_W           = 12;
  localparam int SEW_W          = 2;

  // Fixed latencies
  localparam int READ_LATENCY   = 2;
  localparam int ISSUE_TO_INDEX = 3;
  localparam int WRITE_TO_DONE  = 2;

  // Credited buffer depths
  localparam int REQ_STAGE_DEPTH = 6;
  localparam int RSP_STAGE_DEPTH = 8;
  localparam int WORD_FIFO_DEPTH = 8;

  // Scan chains
  localparam int PAIR_CORE_CHAINS = 4;
  localparam int PAIR_SCAN_CHAINS = PAIR_CORE_CHAINS + 1;
  localparam int TOP_CORE_CHAINS  = 4;
  localparam int TOP_SCAN_CHAINS  = TOP_CORE_CHAINS + 1 + NUM_PAIRS * PAIR_SCAN_CHAINS;

  // Register ring
  localparam int RING_ADDR_W    = 8;
  localparam int RING_DATA_W    = 16;
  localparam int RING_TOP_NODE  = 4;

  // Command held in a partition slot
  typedef struct packed {
    logic [REG_W-1:0] vd;
    logic [REG_W-1:0] vs1;
    logic [REG_W-1:0] vs2;
    logic [SEW_W-1:0] sew;
    logic [VL_W-1:0]  vl;
    logic             vta;
    logic             ei16;
    logic             reshuffle;
    logic [SEW_W-1:0] old_sew;
    logic [SEW_W-1:0] chunk_sew;
  } command_t;

  // Request toward an owner lane (lane = owner) or from the top (lane = destination)
  typedef struct packed {
    logic                gen;
    logic [LANE_W-1:0]   lane;
    logic [BANK_W-1:0]   bank;
    logic [ROW_W-1:0]    row;
    logic [OFFSET_W-1:0] src_offset;
    logic [WORD_W-1:0]   dest_word;
    logic [OFFSET_W-1:0] dest_offset;
  } xbar_req_t;

  localparam int XBAR_REQ_W = $bits(xbar_req_t);

  // Element toward a destination lane, right-aligned in data
  typedef struct packed {
    logic                gen;
    logic [LANE_W-1:0]   lane;
    logic [WORD_W-1:0]   dest_word;
    logic [OFFSET_W-1:0] dest_offset;
    logic [DATA_W-1:0]   data;
  } xbar_rsp_t;

  localparam int XBAR_RSP_W = $bits(xbar_rsp_t);

  // Accumulated word toward its destination lane
  typedef struct packed {
    logic              gen;
    logic [WORD_W-1:0] word;
    logic [DATA_W-1:0] data;
  } xbar_word_t;

  localparam int XBAR_WORD_W = $bits(xbar_word_t);

endpackage
