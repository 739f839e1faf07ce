// ============================================================================
// vxb_ring_node.sv
// Register ring node with mode bit and counter snapshot
// ============================================================================

module vxb_ring_node
  import vxb_pkg::*;
#(
  parameter int NUM_COUNTERS = 4
) (
  input  logic                         clk_ring,
  input  logic                         ring_rst_n,
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic [2:0]                   node_number,
  input  logic                         node_is_top,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_write,
  input  logic [RING_ADDR_W-1:0]       in_addr,
  input  logic [RING_DATA_W-1:0]       in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic                         out_write,
  output logic [RING_ADDR_W-1:0]       out_addr,
  output logic [RING_DATA_W-1:0]       out_data,

  output logic                         count_enable,
  input  logic [NUM_COUNTERS*16-1:0]   counters
);

  localparam int PACKET_W     = 1 + RING_ADDR_W + RING_DATA_W;
  localparam int REG_ADDR_W   = 5;
  localparam int ADDR_ID      = 0;
  localparam int ADDR_CONTROL = 1;
  localparam int ADDR_COUNTER = 2;
  localparam int GUARD_W      = 5;

  // --------------------------------------------------------------------------
  // Packet stage
  // --------------------------------------------------------------------------

  logic                      stage_in_ready;
  logic                      stage_out_valid;
  logic                      accept;
  logic                      hit;
  logic [REG_ADDR_W-1:0]     register_addr;
  logic [RING_DATA_W-1:0]    read_value;
  logic [RING_DATA_W-1:0]    pass_data;

  assign in_ready      = stage_in_ready && ring_rst_n;
  assign out_valid     = stage_out_valid && ring_rst_n;
  assign accept        = in_valid && in_ready;
  assign hit           = (in_addr[RING_ADDR_W-1:REG_ADDR_W] == node_number);
  assign register_addr = in_addr[REG_ADDR_W-1:0];
  assign pass_data     = (hit && !in_write) ? read_value : in_data;

  vxb_fifo #(
    .WIDTH (PACKET_W),
    .DEPTH (2)
  ) u_stage (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .in_valid  (in_valid),
    .in_ready  (stage_in_ready),
    .in_data   ({in_write, in_addr, pass_data}),
    .out_valid (stage_out_valid),
    .out_ready (out_ready),
    .out_data  ({out_write, out_addr, out_data}),
    .count     ()
  );

  // --------------------------------------------------------------------------
  // CONTROL register
  // --------------------------------------------------------------------------

  logic                      control_write;
  logic                      count_enable_ring;
  logic                      snapshot_write;
  logic                      snapshot_start;
  logic                      snapshot_pending;
  logic                      snapshot_request;
  logic                      snapshot_ack_ring;
  logic                      snapshot_busy;
  logic                      capture;

  assign control_write  = accept && in_write && hit && (register_addr == REG_ADDR_W'(ADDR_CONTROL));
  assign snapshot_write = control_write && in_data[1];
  assign capture        = snapshot_request && snapshot_ack_ring;
  assign snapshot_busy  = snapshot_request || snapshot_pending || snapshot_ack_ring;

  // A SNAPSHOT write that finds the previous handshake still closing is
  // kept pending, so that it is not lost. One that finds a request already
  // raised joins that request.
  assign snapshot_start = (snapshot_write && !snapshot_request) || snapshot_pending;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      count_enable_ring <= 1'b0;
      snapshot_request  <= 1'b0;
      snapshot_pending  <= 1'b0;
    end else begin
      if (control_write) begin
        count_enable_ring <= in_data[0];
      end
      if (capture) begin
        snapshot_request <= 1'b0;
      end else if (snapshot_start && !snapshot_ack_ring) begin
        snapshot_request <= 1'b1;
      end
      snapshot_pending <= snapshot_start && snapshot_ack_ring;
    end
  end

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------

  logic [NUM_COUNTERS*16-1:0] snapshot;
  logic [NUM_COUNTERS*16-1:0] holding;

  // The snapshot is stable while the synchronized acknowledge is high
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      holding <= '0;
    end else if (capture) begin
      holding <= snapshot;
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (register_addr == REG_ADDR_W'(ADDR_ID)) begin
      read_value[3:0] = {node_is_top, node_number};
    end else if (register_addr == REG_ADDR_W'(ADDR_CONTROL)) begin
      read_value[1:0] = {snapshot_busy, count_enable_ring};
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        if (register_addr == REG_ADDR_W'(ADDR_COUNTER + index)) begin
          read_value = holding[index*16 +: 16];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic snapshot_request_core;
  logic snapshot_ack_core;

  vxb_sync #(
    .WIDTH (1)
  ) u_count_enable_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (count_enable_ring),
    .sync_out (count_enable)
  );

  vxb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_core)
  );

  vxb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk_ring),
    .rst_n    (ring_rst_n),
    .async_in (snapshot_ack_core),
    .sync_out (snapshot_ack_ring)
  );

  // --------------------------------------------------------------------------
  // Core-side snapshot
  // --------------------------------------------------------------------------

  logic [GUARD_W-1:0] guard;
  logic               guard_done;

  assign guard_done = &guard;

  // After a core reset the acknowledge stays low for 31 core cycles. A reset
  // that cut a raised acknowledge can leave the ring sampling the old one
  // for up to three ring cycles, and the snapshot must not change then.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      guard             <= '0;
      snapshot_ack_core <= 1'b0;
    end else begin
      if (!guard_done) begin
        guard <= guard + 1'b1;
      end
      if (snapshot_request_core && guard_done) begin
        snapshot_ack_core <= 1'b1;
      end else if (!snapshot_request_core) begin
        snapshot_ack_core <= 1'b0;
      end
    end
  end

  // No reset: the ring may be sampling the snapshot when the core reset
  // asserts, and the acknowledge qualifies its contents.
  always_ff @(posedge clk_core) begin
    if (snapshot_request_core && !snapshot_ack_core && guard_done) begin
      snapshot <= counters;
    end
  end

endmodule
