// ============================================================================
// vxb_lane_pair.sv
// Hardened partition holding two register file lanes
// ============================================================================

module vxb_lane_pair
  import vxb_pkg::*;
#(
  parameter int REQUEST_QUEUE_DEPTH = 8
) (
  // Clocks, resets and test
  input  logic                                       clk_core,
  input  logic                                       rst_core_n,
  input  logic                                       clk_ring,
  input  logic                                       rst_ring_n,
  input  logic                                       scan_en,
  input  logic                                       test_mode,
  input  logic [PAIR_SCAN_CHAINS-1:0]                scan_in,
  output logic [PAIR_SCAN_CHAINS-1:0]                scan_out,
  input  logic [1:0]                                 pair_id,

  // Arithmetic lanes, south edge
  input  logic [LANES_PER_PAIR*READ_PORTS-1:0]        arith_rd_valid,
  output logic [LANES_PER_PAIR*READ_PORTS-1:0]        arith_rd_ready,
  input  logic [LANES_PER_PAIR*READ_PORTS*ADDR_W-1:0] arith_rd_addr,
  output logic [LANES_PER_PAIR*READ_PORTS-1:0]        arith_rd_rvalid,
  output logic [LANES_PER_PAIR*READ_PORTS*DATA_W-1:0] arith_rd_rdata,
  input  logic [LANES_PER_PAIR-1:0]                   arith_wr_valid,
  output logic [LANES_PER_PAIR-1:0]                   arith_wr_ready,
  input  logic [LANES_PER_PAIR*ADDR_W-1:0]            arith_wr_addr,
  input  logic [LANES_PER_PAIR*DATA_W-1:0]            arith_wr_wdata,

  // Load-store unit, north edge
  input  logic [LANES_PER_PAIR-1:0]                   lsu_req_valid,
  output logic [LANES_PER_PAIR-1:0]                   lsu_req_ready,
  input  logic [LANES_PER_PAIR-1:0]                   lsu_req_write,
  input  logic [LANES_PER_PAIR*ADDR_W-1:0]            lsu_req_addr,
  input  logic [LANES_PER_PAIR*DATA_W-1:0]            lsu_req_wdata,
  output logic [LANES_PER_PAIR-1:0]                   lsu_rsp_valid,
  output logic [LANES_PER_PAIR*DATA_W-1:0]            lsu_rsp_rdata,

  // Sequencer command and lane completion
  input  logic                                       seq_top_alive,
  output logic                                       seq_pair_alive,
  input  logic                                       seq_cmd_valid,
  output logic                                       seq_cmd_ready,
  input  logic [REG_W-1:0]                           seq_cmd_vd,
  input  logic [REG_W-1:0]                           seq_cmd_vs1,
  input  logic [REG_W-1:0]                           seq_cmd_vs2,
  input  logic [SEW_W-1:0]                           seq_cmd_sew,
  input  logic [VL_W-1:0]                            seq_cmd_vl,
  input  logic                                       seq_cmd_vta,
  input  logic                                       seq_cmd_ei16,
  output logic [LANES_PER_PAIR-1:0]                   seq_done,

  // Request crossbar, this pair's lanes as sources
  output logic [LANES_PER_PAIR-1:0]                   xbar_req_out_valid,
  output logic [LANES_PER_PAIR*XBAR_REQ_W-1:0]        xbar_req_out_payload,
  input  logic [LANES_PER_PAIR-1:0]                   xbar_req_out_credit,

  // Request crossbar, this pair's lanes as owners
  input  logic [LANES_PER_PAIR-1:0]                   xbar_req_in_valid,
  input  logic [LANES_PER_PAIR*XBAR_REQ_W-1:0]        xbar_req_in_payload,
  output logic [LANES_PER_PAIR-1:0]                   xbar_req_in_credit,

  // Response crossbar, this pair's lanes as owners
  output logic [LANES_PER_PAIR-1:0]                   xbar_rsp_out_valid,
  output logic [LANES_PER_PAIR*XBAR_RSP_W-1:0]        xbar_rsp_out_payload,
  input  logic [LANES_PER_PAIR-1:0]                   xbar_rsp_out_credit,

  // Accumulated words, this pair's lanes as destinations
  input  logic [LANES_PER_PAIR-1:0]                   xbar_word_in_valid,
  input  logic [LANES_PER_PAIR*XBAR_WORD_W-1:0]       xbar_word_in_payload,
  output logic [LANES_PER_PAIR-1:0]                   xbar_word_in_credit,

  // Register ring
  output logic                                       ring_alive,
  input  logic                                       ring_in_valid,
  output logic                                       ring_in_ready,
  input  logic                                       ring_in_write,
  input  logic [RING_ADDR_W-1:0]                     ring_in_addr,
  input  logic [RING_DATA_W-1:0]                     ring_in_data,
  output logic                                       ring_out_valid,
  input  logic                                       ring_out_ready,
  output logic                                       ring_out_write,
  output logic [RING_ADDR_W-1:0]                     ring_out_addr,
  output logic [RING_DATA_W-1:0]                     ring_out_data
);

endmodule
