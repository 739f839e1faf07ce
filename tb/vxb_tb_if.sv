// ============================================================================
// vxb_tb_if.sv
// Signals between the testbench and the top
// ============================================================================

interface vxb_tb_if;
  timeunit 1ns;
  timeprecision 1ps;

  import vxb_pkg::*;

  localparam real SETTLE = 0.01;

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

  // Issue and completion
  logic                                   issue_valid      = 1'b0;
  logic                                   issue_ready;
  logic [REG_W-1:0]                       issue_vd         = '0;
  logic [REG_W-1:0]                       issue_vs1        = '0;
  logic [REG_W-1:0]                       issue_vs2        = '0;
  logic [SEW_W-1:0]                       issue_sew        = '0;
  logic [VL_W-1:0]                        issue_vl         = '0;
  logic                                   issue_vta        = 1'b0;
  logic                                   issue_ei16       = 1'b0;
  logic                                   issue_reshuffle  = 1'b0;
  logic [SEW_W-1:0]                       issue_old_sew    = '0;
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

  // Inputs as the design sees them
  logic                                      pin_rst_core_n         = 1'b0;
  logic                                      pin_rst_ring_n         = 1'b0;
  logic [NUM_LANES*READ_PORTS-1:0]           pin_arith_rd_valid     = '0;
  logic [NUM_LANES*READ_PORTS*ADDR_W-1:0]    pin_arith_rd_addr      = '0;
  logic [NUM_LANES-1:0]                      pin_arith_wr_valid     = '0;
  logic [NUM_LANES*ADDR_W-1:0]               pin_arith_wr_addr      = '0;
  logic [NUM_LANES*DATA_W-1:0]               pin_arith_wr_wdata     = '0;
  logic [NUM_LANES-1:0]                      pin_lsu_req_valid      = '0;
  logic [NUM_LANES-1:0]                      pin_lsu_req_write      = '0;
  logic [NUM_LANES*ADDR_W-1:0]               pin_lsu_req_addr       = '0;
  logic [NUM_LANES*DATA_W-1:0]               pin_lsu_req_wdata      = '0;
  logic                                      pin_issue_valid        = 1'b0;
  logic [REG_W-1:0]                          pin_issue_vd           = '0;
  logic [REG_W-1:0]                          pin_issue_vs1          = '0;
  logic [REG_W-1:0]                          pin_issue_vs2          = '0;
  logic [SEW_W-1:0]                          pin_issue_sew          = '0;
  logic [VL_W-1:0]                           pin_issue_vl           = '0;
  logic                                      pin_issue_vta          = 1'b0;
  logic                                      pin_issue_ei16         = 1'b0;
  logic                                      pin_issue_reshuffle    = 1'b0;
  logic [SEW_W-1:0]                          pin_issue_old_sew      = '0;
  logic                                      pin_issue_done_ready   = 1'b0;
  logic                                      pin_ring_in_valid      = 1'b0;
  logic                                      pin_ring_in_write      = 1'b0;
  logic [RING_ADDR_W-1:0]                    pin_ring_in_addr       = '0;
  logic [RING_DATA_W-1:0]                    pin_ring_in_data       = '0;
  logic                                      pin_ring_out_ready     = 1'b0;

  // The simulator can miss a class's write through a virtual interface in the design's combinational
  // logic, so processes of the interface copy every input to the pins: resets before the checks at
  // SETTLE, the rest after the drivers
  always @(negedge clk_core or negedge clk_ring) begin
    #(SETTLE / 2.0);
    pin_rst_core_n = rst_core_n;
    pin_rst_ring_n = rst_ring_n;
  end

  always @(negedge clk_core) begin
    #(2.0 * SETTLE);
    pin_arith_rd_valid     = arith_rd_valid;
    pin_arith_rd_addr      = arith_rd_addr;
    pin_arith_wr_valid     = arith_wr_valid;
    pin_arith_wr_addr      = arith_wr_addr;
    pin_arith_wr_wdata     = arith_wr_wdata;
    pin_lsu_req_valid      = lsu_req_valid;
    pin_lsu_req_write      = lsu_req_write;
    pin_lsu_req_addr       = lsu_req_addr;
    pin_lsu_req_wdata      = lsu_req_wdata;
    pin_issue_valid        = issue_valid;
    pin_issue_vd           = issue_vd;
    pin_issue_vs1          = issue_vs1;
    pin_issue_vs2          = issue_vs2;
    pin_issue_sew          = issue_sew;
    pin_issue_vl           = issue_vl;
    pin_issue_vta          = issue_vta;
    pin_issue_ei16         = issue_ei16;
    pin_issue_reshuffle    = issue_reshuffle;
    pin_issue_old_sew      = issue_old_sew;
    pin_issue_done_ready   = issue_done_ready;
  end

  always @(negedge clk_ring) begin
    #(2.0 * SETTLE);
    pin_ring_in_valid      = ring_in_valid;
    pin_ring_in_write      = ring_in_write;
    pin_ring_in_addr       = ring_in_addr;
    pin_ring_in_data       = ring_in_data;
    pin_ring_out_ready     = ring_out_ready;
  end

  // Late reset release of one level, applied by the wrapper of vxb_reset_skew_tb, which marks itself
  // present. Level 0 to 3 is u_pair<k>, level 4 the top.
  bit                                     skew_present     = 1'b0;
  int                                     late_level       = -1;
  int                                     late_edges       = 0;

  // Rising edges counted per clock
  int                                     cycle            = 0;
  int                                     ring_cycle       = 0;

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

endinterface
