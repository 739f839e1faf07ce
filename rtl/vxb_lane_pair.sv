// ============================================================================
// vxb_lane_pair.sv
// Hardened partition holding two register file lanes
// ============================================================================

module vxb_lane_pair
  import vxb_pkg::*;
#(
  parameter int REQUEST_QUEUE_DEPTH = 12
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
  input  logic                                       seq_cmd_reshuffle,
  input  logic [SEW_W-1:0]                           seq_cmd_old_sew,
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

  // --------------------------------------------------------------------------
  // Resets, test and partition number
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;
  logic ring_rst_n;
  logic ring_port_rst_n;

  vxb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .rst_port_n (port_rst_n)
  );

  vxb_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_rst_n),
    .rst_port_n (ring_port_rst_n)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // The pair number is tied at the top. The core copy keeps the tie port out
  // of the lanes' paths; the ring node compares it directly at 200 MHz.
  logic [1:0] pair_number;

  always_ff @(posedge clk_core) begin
    pair_number <= pair_id;
  end

  // --------------------------------------------------------------------------
  // Alive signals
  // --------------------------------------------------------------------------

  logic pair_alive;
  logic top_alive;
  logic ring_node_alive;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pair_alive <= 1'b0;
      top_alive  <= 1'b0;
    end else begin
      pair_alive <= 1'b1;
      top_alive  <= seq_top_alive;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_node_alive <= 1'b0;
    end else begin
      ring_node_alive <= 1'b1;
    end
  end

  assign seq_pair_alive = pair_alive && port_rst_n;
  assign ring_alive     = ring_node_alive && ring_port_rst_n;

  // --------------------------------------------------------------------------
  // Command slots
  // --------------------------------------------------------------------------

  // Slot g holds the command of generation g. The generation toggles with
  // every command taken, as it does at the sequencer, so the two levels agree
  // without a pin. A slot frees once both lanes have reported its command.
  logic                                 cmd_ready;
  logic                                 cmd_accept;
  logic                                 take_gen;
  logic [1:0]                           occupied;
  logic [1:0]                           occupied_next;
  logic [1:0][LANES_PER_PAIR-1:0]       reported;
  logic [1:0][LANES_PER_PAIR-1:0]       reported_now;
  logic [1:0]                           freed;
  command_t [1:0]                       commands;
  logic [LANES_PER_PAIR-1:0]            lane_done;
  logic [LANES_PER_PAIR-1:0]            lane_done_gen;

  assign seq_cmd_ready = cmd_ready && port_rst_n;
  assign cmd_accept    = seq_cmd_valid && seq_cmd_ready;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int lane = 0; lane < LANES_PER_PAIR; lane++) begin
        reported_now[slot][lane] = reported[slot][lane] || (lane_done[lane] && (lane_done_gen[lane] == 1'(slot)));
      end
      freed[slot]         = &reported_now[slot];
      occupied_next[slot] = (occupied[slot] && !freed[slot]) || (cmd_accept && (take_gen == 1'(slot)));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      take_gen  <= 1'b0;
      occupied  <= '0;
      reported  <= '0;
      cmd_ready <= 1'b0;
    end else begin
      take_gen  <= take_gen ^ cmd_accept;
      occupied  <= occupied_next;
      cmd_ready <= !occupied_next[take_gen ^ cmd_accept];
      for (int slot = 0; slot < 2; slot++) begin
        reported[slot] <= freed[slot] ? '0 : reported_now[slot];
      end
    end
  end

  // The fields stay in place while the command runs. A reshuffle reads no
  // index, so its vl is taken as 0 and every lane's plan has no elements.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             slot_clk;
    logic [REG_W-1:0] vd;
    logic [REG_W-1:0] vs1;
    logic [REG_W-1:0] vs2;
    logic [SEW_W-1:0] sew;
    logic [VL_W-1:0]  vl;
    logic             vta;
    logic             ei16;
    logic             reshuffle;
    logic [SEW_W-1:0] old_sew;

    vxb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (cmd_accept && (take_gen == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      vd        <= seq_cmd_vd;
      vs1       <= seq_cmd_vs1;
      vs2       <= seq_cmd_vs2;
      sew       <= seq_cmd_sew;
      vl        <= seq_cmd_reshuffle ? '0 : seq_cmd_vl;
      vta       <= seq_cmd_vta;
      ei16      <= seq_cmd_ei16;
      reshuffle <= seq_cmd_reshuffle;
      old_sew   <= seq_cmd_old_sew;
    end

    // A reshuffle moves chunks of the smaller layout width. The width is
    // formed behind the registers, to keep the compare off the sequencer's
    // long hop.
    assign commands[slot].vd        = vd;
    assign commands[slot].vs1       = vs1;
    assign commands[slot].vs2       = vs2;
    assign commands[slot].sew       = sew;
    assign commands[slot].vl        = vl;
    assign commands[slot].vta       = vta;
    assign commands[slot].ei16      = ei16;
    assign commands[slot].reshuffle = reshuffle;
    assign commands[slot].old_sew   = old_sew;
    assign commands[slot].chunk_sew = (reshuffle && (old_sew < sew)) ? old_sew : sew;
  end

  assign seq_done = lane_done & {LANES_PER_PAIR{port_rst_n}};

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES_PER_PAIR*READ_PORTS-1:0] rd_ready;
  logic [LANES_PER_PAIR*READ_PORTS-1:0] rd_rvalid;
  logic [LANES_PER_PAIR-1:0]            wr_ready;
  logic [LANES_PER_PAIR-1:0]            lsu_ready;
  logic [LANES_PER_PAIR-1:0]            lsu_valid;
  logic [LANES_PER_PAIR-1:0]            req_out_valid;
  logic [LANES_PER_PAIR-1:0]            req_in_credit;
  logic [LANES_PER_PAIR-1:0]            rsp_out_valid;
  logic [LANES_PER_PAIR-1:0]            word_in_credit;
  logic [2*LANES_PER_PAIR-1:0]          lane_events;

  vxb_lane #(
    .REQUEST_QUEUE_DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_lane0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_number     ({pair_number, 1'b0}),
    .top_alive       (top_alive),
    .cmd_take        (cmd_accept),
    .commands        (commands),
    .done            (lane_done[0]),
    .done_gen        (lane_done_gen[0]),
    .arith_rd_valid  (arith_rd_valid[0*READ_PORTS +: READ_PORTS]),
    .arith_rd_ready  (rd_ready[0*READ_PORTS +: READ_PORTS]),
    .arith_rd_addr   (arith_rd_addr[0*READ_PORTS*ADDR_W +: READ_PORTS*ADDR_W]),
    .arith_rd_rvalid (rd_rvalid[0*READ_PORTS +: READ_PORTS]),
    .arith_rd_rdata  (arith_rd_rdata[0*READ_PORTS*DATA_W +: READ_PORTS*DATA_W]),
    .arith_wr_valid  (arith_wr_valid[0]),
    .arith_wr_ready  (wr_ready[0]),
    .arith_wr_addr   (arith_wr_addr[0*ADDR_W +: ADDR_W]),
    .arith_wr_wdata  (arith_wr_wdata[0*DATA_W +: DATA_W]),
    .lsu_req_valid   (lsu_req_valid[0]),
    .lsu_req_ready   (lsu_ready[0]),
    .lsu_req_write   (lsu_req_write[0]),
    .lsu_req_addr    (lsu_req_addr[0*ADDR_W +: ADDR_W]),
    .lsu_req_wdata   (lsu_req_wdata[0*DATA_W +: DATA_W]),
    .lsu_rsp_valid   (lsu_valid[0]),
    .lsu_rsp_rdata   (lsu_rsp_rdata[0*DATA_W +: DATA_W]),
    .req_out_valid   (req_out_valid[0]),
    .req_out         (xbar_req_out_payload[0*XBAR_REQ_W +: XBAR_REQ_W]),
    .req_out_credit  (xbar_req_out_credit[0]),
    .req_in_valid    (xbar_req_in_valid[0]),
    .req_in          (xbar_req_in_payload[0*XBAR_REQ_W +: XBAR_REQ_W]),
    .req_in_credit   (req_in_credit[0]),
    .rsp_out_valid   (rsp_out_valid[0]),
    .rsp_out         (xbar_rsp_out_payload[0*XBAR_RSP_W +: XBAR_RSP_W]),
    .rsp_out_credit  (xbar_rsp_out_credit[0]),
    .word_in_valid   (xbar_word_in_valid[0]),
    .word_in         (xbar_word_in_payload[0*XBAR_WORD_W +: XBAR_WORD_W]),
    .word_in_credit  (word_in_credit[0]),
    .source_read     (lane_events[0*2]),
    .conflict        (lane_events[0*2+1])
  );

  vxb_lane #(
    .REQUEST_QUEUE_DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_lane1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_number     ({pair_number, 1'b1}),
    .top_alive       (top_alive),
    .cmd_take        (cmd_accept),
    .commands        (commands),
    .done            (lane_done[1]),
    .done_gen        (lane_done_gen[1]),
    .arith_rd_valid  (arith_rd_valid[1*READ_PORTS +: READ_PORTS]),
    .arith_rd_ready  (rd_ready[1*READ_PORTS +: READ_PORTS]),
    .arith_rd_addr   (arith_rd_addr[1*READ_PORTS*ADDR_W +: READ_PORTS*ADDR_W]),
    .arith_rd_rvalid (rd_rvalid[1*READ_PORTS +: READ_PORTS]),
    .arith_rd_rdata  (arith_rd_rdata[1*READ_PORTS*DATA_W +: READ_PORTS*DATA_W]),
    .arith_wr_valid  (arith_wr_valid[1]),
    .arith_wr_ready  (wr_ready[1]),
    .arith_wr_addr   (arith_wr_addr[1*ADDR_W +: ADDR_W]),
    .arith_wr_wdata  (arith_wr_wdata[1*DATA_W +: DATA_W]),
    .lsu_req_valid   (lsu_req_valid[1]),
    .lsu_req_ready   (lsu_ready[1]),
    .lsu_req_write   (lsu_req_write[1]),
    .lsu_req_addr    (lsu_req_addr[1*ADDR_W +: ADDR_W]),
    .lsu_req_wdata   (lsu_req_wdata[1*DATA_W +: DATA_W]),
    .lsu_rsp_valid   (lsu_valid[1]),
    .lsu_rsp_rdata   (lsu_rsp_rdata[1*DATA_W +: DATA_W]),
    .req_out_valid   (req_out_valid[1]),
    .req_out         (xbar_req_out_payload[1*XBAR_REQ_W +: XBAR_REQ_W]),
    .req_out_credit  (xbar_req_out_credit[1]),
    .req_in_valid    (xbar_req_in_valid[1]),
    .req_in          (xbar_req_in_payload[1*XBAR_REQ_W +: XBAR_REQ_W]),
    .req_in_credit   (req_in_credit[1]),
    .rsp_out_valid   (rsp_out_valid[1]),
    .rsp_out         (xbar_rsp_out_payload[1*XBAR_RSP_W +: XBAR_RSP_W]),
    .rsp_out_credit  (xbar_rsp_out_credit[1]),
    .word_in_valid   (xbar_word_in_valid[1]),
    .word_in         (xbar_word_in_payload[1*XBAR_WORD_W +: XBAR_WORD_W]),
    .word_in_credit  (word_in_credit[1]),
    .source_read     (lane_events[1*2]),
    .conflict        (lane_events[1*2+1])
  );

  // Readies, valids and credit pulses fall with the reset at once
  assign arith_rd_ready      = rd_ready & {LANES_PER_PAIR*READ_PORTS{port_rst_n}};
  assign arith_rd_rvalid     = rd_rvalid & {LANES_PER_PAIR*READ_PORTS{port_rst_n}};
  assign arith_wr_ready      = wr_ready & {LANES_PER_PAIR{port_rst_n}};
  assign lsu_req_ready       = lsu_ready & {LANES_PER_PAIR{port_rst_n}};
  assign lsu_rsp_valid       = lsu_valid & {LANES_PER_PAIR{port_rst_n}};
  assign xbar_req_out_valid  = req_out_valid & {LANES_PER_PAIR{port_rst_n}};
  assign xbar_req_in_credit  = req_in_credit & {LANES_PER_PAIR{port_rst_n}};
  assign xbar_rsp_out_valid  = rsp_out_valid & {LANES_PER_PAIR{port_rst_n}};
  assign xbar_word_in_credit = word_in_credit & {LANES_PER_PAIR{port_rst_n}};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Counter 2k is lane k's source reads, counter 2k+1 its conflict cycles
  localparam int NUM_COUNTERS = 2 * LANES_PER_PAIR;

  logic                         count_enable;
  logic                         counting;
  logic [NUM_COUNTERS*16-1:0]   counters;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      counting <= 1'b0;
    end else if (cmd_accept) begin
      counting <= count_enable;
    end
  end

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        counters[index*16 +: 16] <= '0;
      end else if (counting && lane_events[index]) begin
        counters[index*16 +: 16] <= counters[index*16 +: 16] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register ring node
  // --------------------------------------------------------------------------

  vxb_ring_node #(
    .NUM_COUNTERS (NUM_COUNTERS)
  ) u_ring_node (
    .clk_ring     (clk_ring),
    .ring_rst_n   (ring_rst_n),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .node_number  ({1'b0, pair_id}),
    .node_is_top  (1'b0),
    .in_valid     (ring_in_valid),
    .in_ready     (ring_in_ready),
    .in_write     (ring_in_write),
    .in_addr      (ring_in_addr),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_ready    (ring_out_ready),
    .out_write    (ring_out_write),
    .out_addr     (ring_out_addr),
    .out_data     (ring_out_data),
    .count_enable (count_enable),
    .counters     (counters)
  );

endmodule
