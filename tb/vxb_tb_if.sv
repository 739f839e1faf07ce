// ============================================================================
// vxb_tb_if.sv
// Signals between the testbench and the top
// ============================================================================

interface vxb_tb_if;
  import vxb_pkg::*;

  // Clocks, resets and test
  logic                                   clk_core         = 1'b0;
  logic                                   clk_ring         = 1'b0;
  logic                                   rst_core_n       = 1'b0;
  logic                                   rst_ring_n       = 1'b0;
  logic                                   scan_en          = 1'b0;
  logic                                   test_mode        = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]             scan_in          = '0;
  logic [TOP_SCAN_CHAINS-1:0]             scan_out;

  // Arithmetic lanes
  logic [NUM_LANES*READ_PORTS-1:0]        arith_rd_valid   = '0;
  logic [NUM_LANES*READ_PORTS-1:0]        arith_rd_ready;
  logic [NUM_LANES*READ_PORTS*ADDR_W-1:0] arith_rd_addr    = '0;
  logic [NUM_LANES*READ_PORTS-1:0]        arith_rd_rvalid;
  logic [NUM_LANES*READ_PORTS*DATA_W-1:0] arith_rd_rdata;
  logic [NUM_LANES-1:0]                   arith_wr_valid   = '0;
  logic [NUM_LANES-1:0]                   arith_wr_ready;
  logic [NUM_LANES*ADDR_W-1:0]            arith_wr_addr    = '0;
  logic [NUM_LANES*DATA_W-1:0]            arith_wr_wdata   = '0;

  // Load-store unit
  logic [NUM_LANES-1:0]                   lsu_req_valid    = '0;
  logic [NUM_LANES-1:0]                   lsu_req_ready;
  logic [NUM_LANES-1:0]                   lsu_req_write    = '0;
  logic [NUM_LANES*ADDR_W-1:0]            lsu_req_addr     = '0;
  logic [NUM_LANES*DATA_W-1:0]            lsu_req_wdata    = '0;
  logic [NUM_LANES-1:0]                   lsu_rsp_valid;
  logic [NUM_LANES*DATA_W-1:0]            lsu_rsp_rdata;

  // Gather issue and completion
  logic                                   issue_valid      = 1'b0;
  logic                                   issue_ready;
  logic [REG_W-1:0]                       issue_vd         = '0;
  logic [REG_W-1:0]                       issue_vs1        = '0;
  logic [REG_W-1:0]                       issue_vs2        = '0;
  logic [SEW_W-1:0]                       issue_sew        = '0;
  logic [VL_W-1:0]                        issue_vl         = '0;
  logic                                   issue_vta        = 1'b0;
  logic                                   issue_ei16       = 1'b0;
  logic                                   issue_done_valid;
  logic                                   issue_done_ready = 1'b0;
  logic                                   issue_done_error;

  // Register ring
  logic                                   ring_in_valid    = 1'b0;
  logic                                   ring_in_ready;
  logic                                   ring_in_write    = 1'b0;
  logic [RING_ADDR_W-1:0]                 ring_in_addr     = '0;
  logic [RING_DATA_W-1:0]                 ring_in_data     = '0;
  logic                                   ring_out_valid;
  logic                                   ring_out_ready   = 1'b0;
  logic                                   ring_out_write;
  logic [RING_ADDR_W-1:0]                 ring_out_addr;
  logic [RING_DATA_W-1:0]                 ring_out_data;

  // Rising edges counted per clock
  int                                     cycle            = 0;
  int                                     ring_cycle       = 0;

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

endinterface
