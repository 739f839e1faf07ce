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

  // Gather and reshuffle issue and completion, west edge
  input  logic                                   issue_valid,
  output logic                                   issue_ready,
  input  logic [REG_W-1:0]                       issue_vd,
  input  logic [REG_W-1:0]                       issue_vs1,
  input  logic [REG_W-1:0]                       issue_vs2,
  input  logic [SEW_W-1:0]                       issue_sew,
  input  logic [VL_W-1:0]                        issue_vl,
  input  logic                                   issue_vta,
  input  logic                                   issue_ei16,
  input  logic                                   issue_reshuffle,
  input  logic [SEW_W-1:0]                       issue_old_sew,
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

  localparam int PAIR_LANES     = LANES_PER_PAIR;
  localparam int PAIR_RD        = LANES_PER_PAIR * READ_PORTS;
  localparam int PAIR_SCAN_BASE = TOP_CORE_CHAINS + 1;
  localparam int RING_LINKS     = NUM_PAIRS + 2;

  // --------------------------------------------------------------------------
  // Resets and alive signals
  // --------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic core_port_rst_n;
  logic ring_rst_n_sync;
  logic ring_port_rst_n;
  logic top_alive_q;
  logic top_alive;
  logic ring_open_q;
  logic ring_open;

  logic [NUM_PAIRS-1:0] pair_alive;
  logic [NUM_PAIRS-1:0] pair_ring_alive;

  vxb_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n_sync),
    .rst_port_n (core_port_rst_n)
  );

  vxb_reset_sync u_ring_reset_sync (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_rst_n_sync),
    .rst_port_n (ring_port_rst_n)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      top_alive_q <= 1'b0;
    end else begin
      top_alive_q <= 1'b1;
    end
  end

  // The ring opens once every node is out of reset
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n_sync) begin
      ring_open_q <= 1'b0;
    end else begin
      ring_open_q <= &pair_ring_alive;
    end
  end

  // Ports are gated by the light copy of each synchronized reset
  assign top_alive = top_alive_q && core_port_rst_n;
  assign ring_open = ring_open_q && ring_port_rst_n;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [NUM_PAIRS-1:0] cmd_valid;
  logic [NUM_PAIRS-1:0] cmd_ready;
  logic [REG_W-1:0]     cmd_vd;
  logic [REG_W-1:0]     cmd_vs1;
  logic [REG_W-1:0]     cmd_vs2;
  logic [SEW_W-1:0]     cmd_sew;
  logic [VL_W-1:0]      cmd_vl;
  logic                 cmd_vta;
  logic                 cmd_ei16;
  logic                 cmd_reshuffle;
  logic [SEW_W-1:0]     cmd_old_sew;
  logic [1:0][SEW_W-1:0] gen_sew;
  logic [SEW_W-1:0]     collect_sew;
  logic                 collect_gen;
  logic [NUM_LANES-1:0] lane_done;
  logic                 count_enable;
  logic                 count_active;
  logic                 completion;
  logic                 completion_error;
  logic                 collected;
  logic                 collecting;
  logic                 drain_start;

  vxb_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (core_rst_n_sync),
    .port_rst_n       (core_port_rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (issue_vs2),
    .issue_sew        (issue_sew),
    .issue_vl         (issue_vl),
    .issue_vta        (issue_vta),
    .issue_ei16       (issue_ei16),
    .issue_reshuffle  (issue_reshuffle),
    .issue_old_sew    (issue_old_sew),
    .issue_done_valid (issue_done_valid),
    .issue_done_ready (issue_done_ready),
    .issue_done_error (issue_done_error),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_vd           (cmd_vd),
    .cmd_vs1          (cmd_vs1),
    .cmd_vs2          (cmd_vs2),
    .cmd_sew          (cmd_sew),
    .cmd_vl           (cmd_vl),
    .cmd_vta          (cmd_vta),
    .cmd_ei16         (cmd_ei16),
    .cmd_reshuffle    (cmd_reshuffle),
    .cmd_old_sew      (cmd_old_sew),
    .lane_done        (lane_done),
    .gen_sew          (gen_sew),
    .collect_sew      (collect_sew),
    .collect_gen      (collect_gen),
    .collected        (collected),
    .collecting       (collecting),
    .drain_start      (drain_start),
    .count_enable     (count_enable),
    .count_active     (count_active),
    .completion       (completion),
    .completion_error (completion_error)
  );

  // --------------------------------------------------------------------------
  // Request crossbar
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]            lane_alive;
  logic [NUM_LANES-1:0]            source_valid;
  logic [NUM_LANES*XBAR_REQ_W-1:0] source_payload;
  logic [NUM_LANES-1:0]            source_credit;
  logic [NUM_LANES-1:0]            owner_req_valid;
  logic [NUM_LANES*XBAR_REQ_W-1:0] owner_req_payload;
  logic [NUM_LANES-1:0]            owner_req_credit;
  logic [NUM_LANES-1:0]            request_loss;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_alive[lane] = pair_alive[lane / LANES_PER_PAIR];
    end
  end

  vxb_req_xbar u_req_xbar (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .source_alive   (lane_alive),
    .source_valid   (source_valid),
    .source_payload (source_payload),
    .source_credit  (source_credit),
    .owner_valid    (owner_req_valid),
    .owner_payload  (owner_req_payload),
    .owner_credit   (owner_req_credit),
    .loss           (request_loss)
  );

  // --------------------------------------------------------------------------
  // Response crossbar and buffers
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]             owner_rsp_valid;
  logic [NUM_LANES*XBAR_RSP_W-1:0]  owner_rsp_payload;
  logic [NUM_LANES-1:0]             owner_rsp_credit;
  logic [NUM_LANES-1:0]             buffer_write;
  logic [NUM_LANES-1:0]             buffer_gen;
  logic [NUM_LANES*WORD_W-1:0]      buffer_word;
  logic [NUM_LANES*8-1:0]           buffer_mask;
  logic [NUM_LANES*DATA_W-1:0]      buffer_data;
  logic [NUM_LANES-1:0]             word_valid;
  logic [NUM_LANES*XBAR_WORD_W-1:0] word_payload;
  logic [NUM_LANES-1:0]             word_credit;
  logic [NUM_LANES-1:0]             word_credit_ready;
  logic [NUM_LANES-1:0]             drain_read;
  logic [NUM_LANES-1:0]             buffer_full;
  logic [NUM_LANES-1:0]             response_loss;

  vxb_rsp_xbar u_rsp_xbar (
    .clk               (clk_core),
    .rst_n             (core_rst_n_sync),
    .port_rst_n        (core_port_rst_n),
    .scan_en           (scan_en),
    .gen_sew           (gen_sew),
    .collecting        (collecting),
    .owner_alive       (lane_alive),
    .owner_valid       (owner_rsp_valid),
    .owner_payload     (owner_rsp_payload),
    .owner_credit      (owner_rsp_credit),
    .word_credit       (word_credit),
    .word_credit_ready (word_credit_ready),
    .drain_read        (drain_read),
    .write             (buffer_write),
    .write_gen         (buffer_gen),
    .write_word        (buffer_word),
    .write_mask        (buffer_mask),
    .write_data        (buffer_data),
    .loss              (response_loss)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_buffer
    vxb_rsp_buffer u_buffer (
      .clk               (clk_core),
      .rst_n             (core_rst_n_sync),
      .port_rst_n        (core_port_rst_n),
      .scan_en           (scan_en),
      .write             (buffer_write[lane]),
      .write_gen         (buffer_gen[lane]),
      .write_word        (buffer_word[lane*WORD_W +: WORD_W]),
      .write_mask        (buffer_mask[lane*8 +: 8]),
      .write_data        (buffer_data[lane*DATA_W +: DATA_W]),
      .chunk_sew         (collect_sew),
      .chunk_gen         (collect_gen),
      .collecting        (collecting),
      .full              (buffer_full[lane]),
      .drain_start       (drain_start),
      .word_credit_ready (word_credit_ready[lane]),
      .drain_read        (drain_read[lane]),
      .word_valid        (word_valid[lane]),
      .word_payload      (word_payload[lane*XBAR_WORD_W +: XBAR_WORD_W])
    );
  end

  assign collected = &buffer_full;

  // --------------------------------------------------------------------------
  // Counters and ring node
  // --------------------------------------------------------------------------

  logic [4*16-1:0]        counters;
  logic [RING_LINKS-1:0]  link_valid;
  logic [RING_LINKS-1:0]  link_ready;
  logic [RING_LINKS-1:0]  link_write;
  logic [RING_ADDR_W-1:0] link_addr [RING_LINKS];
  logic [RING_DATA_W-1:0] link_data [RING_LINKS];

  vxb_top_counters u_counters (
    .clk              (clk_core),
    .rst_n            (core_rst_n_sync),
    .count_active     (count_active),
    .completion       (completion),
    .completion_error (completion_error),
    .request_loss     (request_loss),
    .response_loss    (response_loss),
    .counters         (counters)
  );

  vxb_ring_node #(
    .NUM_COUNTERS (4)
  ) u_ring_node (
    .clk_ring     (clk_ring),
    .ring_rst_n   (ring_rst_n_sync),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n_sync),
    .node_number  (3'(RING_TOP_NODE)),
    .node_is_top  (1'b1),
    .in_valid     (link_valid[2]),
    .in_ready     (link_ready[2]),
    .in_write     (link_write[2]),
    .in_addr      (link_addr[2]),
    .in_data      (link_data[2]),
    .out_valid    (link_valid[3]),
    .out_ready    (link_ready[3]),
    .out_write    (link_write[3]),
    .out_addr     (link_addr[3]),
    .out_data     (link_data[3]),
    .count_enable (count_enable),
    .counters     (counters)
  );

  // --------------------------------------------------------------------------
  // Ring ports
  // --------------------------------------------------------------------------

  // Ring order: u_pair0, u_pair1, this node, u_pair2, u_pair3
  assign link_valid[0]                = ring_in_valid && ring_open;
  assign link_write[0]                = ring_in_write;
  assign link_addr[0]                 = ring_in_addr;
  assign link_data[0]                 = ring_in_data;
  assign ring_in_ready                = link_ready[0] && ring_open;

  assign ring_out_valid               = link_valid[RING_LINKS-1] && ring_open;
  assign ring_out_write               = link_write[RING_LINKS-1];
  assign ring_out_addr                = link_addr[RING_LINKS-1];
  assign ring_out_data                = link_data[RING_LINKS-1];
  assign link_ready[RING_LINKS-1]     = ring_out_ready && ring_open;

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // The top's own chains are stitched by the flow
  assign scan_out[PAIR_SCAN_BASE-1:0] = '0;

  vxb_lane_pair u_pair0 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[PAIR_SCAN_BASE + 0*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .scan_out             (scan_out[PAIR_SCAN_BASE + 0*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .pair_id              (2'd0),
    .arith_rd_valid       (arith_rd_valid[0*PAIR_RD +: PAIR_RD]),
    .arith_rd_ready       (arith_rd_ready[0*PAIR_RD +: PAIR_RD]),
    .arith_rd_addr        (arith_rd_addr[0*PAIR_RD*ADDR_W +: PAIR_RD*ADDR_W]),
    .arith_rd_rvalid      (arith_rd_rvalid[0*PAIR_RD +: PAIR_RD]),
    .arith_rd_rdata       (arith_rd_rdata[0*PAIR_RD*DATA_W +: PAIR_RD*DATA_W]),
    .arith_wr_valid       (arith_wr_valid[0*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_ready       (arith_wr_ready[0*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_addr        (arith_wr_addr[0*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .arith_wr_wdata       (arith_wr_wdata[0*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_req_valid        (lsu_req_valid[0*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_ready        (lsu_req_ready[0*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_write        (lsu_req_write[0*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_addr         (lsu_req_addr[0*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .lsu_req_wdata        (lsu_req_wdata[0*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_rsp_valid        (lsu_rsp_valid[0*PAIR_LANES +: PAIR_LANES]),
    .lsu_rsp_rdata        (lsu_rsp_rdata[0*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .seq_top_alive        (top_alive),
    .seq_pair_alive       (pair_alive[0]),
    .seq_cmd_valid        (cmd_valid[0]),
    .seq_cmd_ready        (cmd_ready[0]),
    .seq_cmd_vd           (cmd_vd),
    .seq_cmd_vs1          (cmd_vs1),
    .seq_cmd_vs2          (cmd_vs2),
    .seq_cmd_sew          (cmd_sew),
    .seq_cmd_vl           (cmd_vl),
    .seq_cmd_vta          (cmd_vta),
    .seq_cmd_ei16         (cmd_ei16),
    .seq_cmd_reshuffle    (cmd_reshuffle),
    .seq_cmd_old_sew      (cmd_old_sew),
    .seq_done             (lane_done[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_valid   (source_valid[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_payload (source_payload[0*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_out_credit  (source_credit[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_valid    (owner_req_valid[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_payload  (owner_req_payload[0*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_in_credit   (owner_req_credit[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_valid   (owner_rsp_valid[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_payload (owner_rsp_payload[0*PAIR_LANES*XBAR_RSP_W +: PAIR_LANES*XBAR_RSP_W]),
    .xbar_rsp_out_credit  (owner_rsp_credit[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_valid   (word_valid[0*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_payload (word_payload[0*PAIR_LANES*XBAR_WORD_W +: PAIR_LANES*XBAR_WORD_W]),
    .xbar_word_in_credit  (word_credit[0*PAIR_LANES +: PAIR_LANES]),
    .ring_alive           (pair_ring_alive[0]),
    .ring_in_valid        (link_valid[0]),
    .ring_in_ready        (link_ready[0]),
    .ring_in_write        (link_write[0]),
    .ring_in_addr         (link_addr[0]),
    .ring_in_data         (link_data[0]),
    .ring_out_valid       (link_valid[1]),
    .ring_out_ready       (link_ready[1]),
    .ring_out_write       (link_write[1]),
    .ring_out_addr        (link_addr[1]),
    .ring_out_data        (link_data[1])
  );

  vxb_lane_pair u_pair1 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[PAIR_SCAN_BASE + 1*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .scan_out             (scan_out[PAIR_SCAN_BASE + 1*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .pair_id              (2'd1),
    .arith_rd_valid       (arith_rd_valid[1*PAIR_RD +: PAIR_RD]),
    .arith_rd_ready       (arith_rd_ready[1*PAIR_RD +: PAIR_RD]),
    .arith_rd_addr        (arith_rd_addr[1*PAIR_RD*ADDR_W +: PAIR_RD*ADDR_W]),
    .arith_rd_rvalid      (arith_rd_rvalid[1*PAIR_RD +: PAIR_RD]),
    .arith_rd_rdata       (arith_rd_rdata[1*PAIR_RD*DATA_W +: PAIR_RD*DATA_W]),
    .arith_wr_valid       (arith_wr_valid[1*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_ready       (arith_wr_ready[1*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_addr        (arith_wr_addr[1*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .arith_wr_wdata       (arith_wr_wdata[1*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_req_valid        (lsu_req_valid[1*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_ready        (lsu_req_ready[1*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_write        (lsu_req_write[1*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_addr         (lsu_req_addr[1*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .lsu_req_wdata        (lsu_req_wdata[1*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_rsp_valid        (lsu_rsp_valid[1*PAIR_LANES +: PAIR_LANES]),
    .lsu_rsp_rdata        (lsu_rsp_rdata[1*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .seq_top_alive        (top_alive),
    .seq_pair_alive       (pair_alive[1]),
    .seq_cmd_valid        (cmd_valid[1]),
    .seq_cmd_ready        (cmd_ready[1]),
    .seq_cmd_vd           (cmd_vd),
    .seq_cmd_vs1          (cmd_vs1),
    .seq_cmd_vs2          (cmd_vs2),
    .seq_cmd_sew          (cmd_sew),
    .seq_cmd_vl           (cmd_vl),
    .seq_cmd_vta          (cmd_vta),
    .seq_cmd_ei16         (cmd_ei16),
    .seq_cmd_reshuffle    (cmd_reshuffle),
    .seq_cmd_old_sew      (cmd_old_sew),
    .seq_done             (lane_done[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_valid   (source_valid[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_payload (source_payload[1*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_out_credit  (source_credit[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_valid    (owner_req_valid[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_payload  (owner_req_payload[1*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_in_credit   (owner_req_credit[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_valid   (owner_rsp_valid[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_payload (owner_rsp_payload[1*PAIR_LANES*XBAR_RSP_W +: PAIR_LANES*XBAR_RSP_W]),
    .xbar_rsp_out_credit  (owner_rsp_credit[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_valid   (word_valid[1*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_payload (word_payload[1*PAIR_LANES*XBAR_WORD_W +: PAIR_LANES*XBAR_WORD_W]),
    .xbar_word_in_credit  (word_credit[1*PAIR_LANES +: PAIR_LANES]),
    .ring_alive           (pair_ring_alive[1]),
    .ring_in_valid        (link_valid[1]),
    .ring_in_ready        (link_ready[1]),
    .ring_in_write        (link_write[1]),
    .ring_in_addr         (link_addr[1]),
    .ring_in_data         (link_data[1]),
    .ring_out_valid       (link_valid[2]),
    .ring_out_ready       (link_ready[2]),
    .ring_out_write       (link_write[2]),
    .ring_out_addr        (link_addr[2]),
    .ring_out_data        (link_data[2])
  );

  vxb_lane_pair u_pair2 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[PAIR_SCAN_BASE + 2*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .scan_out             (scan_out[PAIR_SCAN_BASE + 2*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .pair_id              (2'd2),
    .arith_rd_valid       (arith_rd_valid[2*PAIR_RD +: PAIR_RD]),
    .arith_rd_ready       (arith_rd_ready[2*PAIR_RD +: PAIR_RD]),
    .arith_rd_addr        (arith_rd_addr[2*PAIR_RD*ADDR_W +: PAIR_RD*ADDR_W]),
    .arith_rd_rvalid      (arith_rd_rvalid[2*PAIR_RD +: PAIR_RD]),
    .arith_rd_rdata       (arith_rd_rdata[2*PAIR_RD*DATA_W +: PAIR_RD*DATA_W]),
    .arith_wr_valid       (arith_wr_valid[2*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_ready       (arith_wr_ready[2*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_addr        (arith_wr_addr[2*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .arith_wr_wdata       (arith_wr_wdata[2*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_req_valid        (lsu_req_valid[2*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_ready        (lsu_req_ready[2*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_write        (lsu_req_write[2*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_addr         (lsu_req_addr[2*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .lsu_req_wdata        (lsu_req_wdata[2*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_rsp_valid        (lsu_rsp_valid[2*PAIR_LANES +: PAIR_LANES]),
    .lsu_rsp_rdata        (lsu_rsp_rdata[2*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .seq_top_alive        (top_alive),
    .seq_pair_alive       (pair_alive[2]),
    .seq_cmd_valid        (cmd_valid[2]),
    .seq_cmd_ready        (cmd_ready[2]),
    .seq_cmd_vd           (cmd_vd),
    .seq_cmd_vs1          (cmd_vs1),
    .seq_cmd_vs2          (cmd_vs2),
    .seq_cmd_sew          (cmd_sew),
    .seq_cmd_vl           (cmd_vl),
    .seq_cmd_vta          (cmd_vta),
    .seq_cmd_ei16         (cmd_ei16),
    .seq_cmd_reshuffle    (cmd_reshuffle),
    .seq_cmd_old_sew      (cmd_old_sew),
    .seq_done             (lane_done[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_valid   (source_valid[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_payload (source_payload[2*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_out_credit  (source_credit[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_valid    (owner_req_valid[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_payload  (owner_req_payload[2*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_in_credit   (owner_req_credit[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_valid   (owner_rsp_valid[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_payload (owner_rsp_payload[2*PAIR_LANES*XBAR_RSP_W +: PAIR_LANES*XBAR_RSP_W]),
    .xbar_rsp_out_credit  (owner_rsp_credit[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_valid   (word_valid[2*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_payload (word_payload[2*PAIR_LANES*XBAR_WORD_W +: PAIR_LANES*XBAR_WORD_W]),
    .xbar_word_in_credit  (word_credit[2*PAIR_LANES +: PAIR_LANES]),
    .ring_alive           (pair_ring_alive[2]),
    .ring_in_valid        (link_valid[3]),
    .ring_in_ready        (link_ready[3]),
    .ring_in_write        (link_write[3]),
    .ring_in_addr         (link_addr[3]),
    .ring_in_data         (link_data[3]),
    .ring_out_valid       (link_valid[4]),
    .ring_out_ready       (link_ready[4]),
    .ring_out_write       (link_write[4]),
    .ring_out_addr        (link_addr[4]),
    .ring_out_data        (link_data[4])
  );

  vxb_lane_pair u_pair3 (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[PAIR_SCAN_BASE + 3*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .scan_out             (scan_out[PAIR_SCAN_BASE + 3*PAIR_SCAN_CHAINS +: PAIR_SCAN_CHAINS]),
    .pair_id              (2'd3),
    .arith_rd_valid       (arith_rd_valid[3*PAIR_RD +: PAIR_RD]),
    .arith_rd_ready       (arith_rd_ready[3*PAIR_RD +: PAIR_RD]),
    .arith_rd_addr        (arith_rd_addr[3*PAIR_RD*ADDR_W +: PAIR_RD*ADDR_W]),
    .arith_rd_rvalid      (arith_rd_rvalid[3*PAIR_RD +: PAIR_RD]),
    .arith_rd_rdata       (arith_rd_rdata[3*PAIR_RD*DATA_W +: PAIR_RD*DATA_W]),
    .arith_wr_valid       (arith_wr_valid[3*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_ready       (arith_wr_ready[3*PAIR_LANES +: PAIR_LANES]),
    .arith_wr_addr        (arith_wr_addr[3*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .arith_wr_wdata       (arith_wr_wdata[3*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_req_valid        (lsu_req_valid[3*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_ready        (lsu_req_ready[3*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_write        (lsu_req_write[3*PAIR_LANES +: PAIR_LANES]),
    .lsu_req_addr         (lsu_req_addr[3*PAIR_LANES*ADDR_W +: PAIR_LANES*ADDR_W]),
    .lsu_req_wdata        (lsu_req_wdata[3*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .lsu_rsp_valid        (lsu_rsp_valid[3*PAIR_LANES +: PAIR_LANES]),
    .lsu_rsp_rdata        (lsu_rsp_rdata[3*PAIR_LANES*DATA_W +: PAIR_LANES*DATA_W]),
    .seq_top_alive        (top_alive),
    .seq_pair_alive       (pair_alive[3]),
    .seq_cmd_valid        (cmd_valid[3]),
    .seq_cmd_ready        (cmd_ready[3]),
    .seq_cmd_vd           (cmd_vd),
    .seq_cmd_vs1          (cmd_vs1),
    .seq_cmd_vs2          (cmd_vs2),
    .seq_cmd_sew          (cmd_sew),
    .seq_cmd_vl           (cmd_vl),
    .seq_cmd_vta          (cmd_vta),
    .seq_cmd_ei16         (cmd_ei16),
    .seq_cmd_reshuffle    (cmd_reshuffle),
    .seq_cmd_old_sew      (cmd_old_sew),
    .seq_done             (lane_done[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_valid   (source_valid[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_out_payload (source_payload[3*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_out_credit  (source_credit[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_valid    (owner_req_valid[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_req_in_payload  (owner_req_payload[3*PAIR_LANES*XBAR_REQ_W +: PAIR_LANES*XBAR_REQ_W]),
    .xbar_req_in_credit   (owner_req_credit[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_valid   (owner_rsp_valid[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_rsp_out_payload (owner_rsp_payload[3*PAIR_LANES*XBAR_RSP_W +: PAIR_LANES*XBAR_RSP_W]),
    .xbar_rsp_out_credit  (owner_rsp_credit[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_valid   (word_valid[3*PAIR_LANES +: PAIR_LANES]),
    .xbar_word_in_payload (word_payload[3*PAIR_LANES*XBAR_WORD_W +: PAIR_LANES*XBAR_WORD_W]),
    .xbar_word_in_credit  (word_credit[3*PAIR_LANES +: PAIR_LANES]),
    .ring_alive           (pair_ring_alive[3]),
    .ring_in_valid        (link_valid[4]),
    .ring_in_ready        (link_ready[4]),
    .ring_in_write        (link_write[4]),
    .ring_in_addr         (link_addr[4]),
    .ring_in_data         (link_data[4]),
    .ring_out_valid       (link_valid[5]),
    .ring_out_ready       (link_ready[5]),
    .ring_out_write       (link_write[5]),
    .ring_out_addr        (link_addr[5]),
    .ring_out_data        (link_data[5])
  );

endmodule
