// ============================================================================
// vxb_top.sv
// Register file and gather crossbar of one vector core
// ============================================================================

module vxb_top
  import vxb_pkg::*;
(
  // Clocks, resets and test
  input  logic                                   clk_core,
  input  logic                                   rst_core_n,
  input  logic                                   clk_ring,
  input  logic                                   rst_ring_n,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]             scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]             scan_out,

  // Arithmetic lanes, south edge
  input  logic [NUM_LANES*READ_PORTS-1:0]        arith_rd_valid,
  output logic [NUM_LANES*READ_PORTS-1:0]        arith_rd_ready,
  input  logic [NUM_LANES*READ_PORTS*ADDR_W-1:0] arith_rd_addr,
  output logic [NUM_LANES*READ_PORTS-1:0]        arith_rd_rvalid,
  output logic [NUM_LANES*READ_PORTS*DATA_W-1:0] arith_rd_rdata,
  input  logic [NUM_LANES-1:0]                   arith_wr_valid,
  output logic [NUM_LANES-1:0]                   arith_wr_ready,
  input  logic [NUM_LANES*ADDR_W-1:0]            arith_wr_addr,
  input  logic [NUM_LANES*DATA_W-1:0]            arith_wr_wdata,

  // Load-store unit, north edge
  input  logic [NUM_LANES-1:0]                   lsu_req_valid,
  output logic [NUM_LANES-1:0]                   lsu_req_ready,
  input  logic [NUM_LANES-1:0]                   lsu_req_write,
  input  logic [NUM_LANES*ADDR_W-1:0]            lsu_req_addr,
  input  logic [NUM_LANES*DATA_W-1:0]            lsu_req_wdata,
  output logic [NUM_LANES-1:0]                   lsu_rsp_valid,
  output logic [NUM_LANES*DATA_W-1:0]            lsu_rsp_rdata,

  // Gather issue and completion, west edge
  input  logic                                   issue_valid,
  output logic                                   issue_ready,
  input  logic [REG_W-1:0]                       issue_vd,
  input  logic [REG_W-1:0]                       issue_vs1,
  input  logic [REG_W-1:0]                       issue_vs2,
  input  logic [SEW_W-1:0]                       issue_sew,
  input  logic [VL_W-1:0]                        issue_vl,
  input  logic                                   issue_vta,
  input  logic                                   issue_ei16,
  output logic                                   issue_done_valid,
  input  logic                                   issue_done_ready,
  output logic                                   issue_done_error,

  // Register ring, west edge
  input  logic                                   ring_in_valid,
  output logic                                   ring_in_ready,
  input  logic                                   ring_in_write,
  input  logic [RING_ADDR_W-1:0]                 ring_in_addr,
  input  logic [RING_DATA_W-1:0]                 ring_in_data,
  output logic                                   ring_out_valid,
  input  logic                                   ring_out_ready,
  output logic                                   ring_out_write,
  output logic [RING_ADDR_W-1:0]                 ring_out_addr,
  output logic [RING_DATA_W-1:0]                 ring_out_data
);

endmodule
