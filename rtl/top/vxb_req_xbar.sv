// ============================================================================
// vxb_req_xbar.sv
// Request crossbar from source lanes to owner lanes
// ============================================================================

module vxb_req_xbar
  import vxb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,

  // Source lanes
  input  logic [NUM_LANES-1:0]            source_alive,
  input  logic [NUM_LANES-1:0]            source_valid,
  input  logic [NUM_LANES*XBAR_REQ_W-1:0] source_payload,
  output logic [NUM_LANES-1:0]            source_credit,

  // Owner lanes
  output logic [NUM_LANES-1:0]            owner_valid,
  output logic [NUM_LANES*XBAR_REQ_W-1:0] owner_payload,
  input  logic [NUM_LANES-1:0]            owner_credit,

  // Requests that lost an arbitration this cycle
  output logic [NUM_LANES-1:0]            loss
);

  // Holds up to 15 credits, above the largest queue depth allowed (12)
  localparam int OWNER_CREDIT_W = 4;

  xbar_req_t                        arrival   [NUM_LANES];
  xbar_req_t                        stored    [NUM_LANES];
  xbar_req_t                        head      [NUM_LANES];
  logic      [NUM_LANES-1:0]        stored_valid;
  logic      [NUM_LANES-1:0]        granted;
  logic      [NUM_LANES-1:0]        credit_available;
  logic      [NUM_LANES-1:0]        any_grant;
  logic      [NUM_LANES-1:0]        request   [NUM_LANES];
  logic      [NUM_LANES-1:0]        grant     [NUM_LANES];

  // --------------------------------------------------------------------------
  // Source stages
  // --------------------------------------------------------------------------

  for (genvar source = 0; source < NUM_LANES; source++) begin : g_source
    logic [XBAR_REQ_W-1:0] stored_bits;

    vxb_xbar_stage #(
      .WIDTH (XBAR_REQ_W),
      .DEPTH (REQ_STAGE_DEPTH)
    ) u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .port_rst_n   (port_rst_n),
      .scan_en      (scan_en),
      .peer_alive   (source_alive[source]),
      .in_valid     (source_valid[source]),
      .in_data      (source_payload[source*XBAR_REQ_W +: XBAR_REQ_W]),
      .credit       (source_credit[source]),
      .stored_valid (stored_valid[source]),
      .stored_data  (stored_bits),
      .granted      (granted[source])
    );

    assign arrival[source] = xbar_req_t'(source_payload[source*XBAR_REQ_W +: XBAR_REQ_W]);
    assign stored[source]  = xbar_req_t'(stored_bits);
    assign head[source]    = stored_valid[source] ? stored[source] : arrival[source];
  end

  // --------------------------------------------------------------------------
  // Arbitration per owner
  // --------------------------------------------------------------------------

  // The stored head is decoded from registers, and the arrival on its own,
  // so that an arrival passes one gate before the arbiter.
  always_comb begin
    for (int owner = 0; owner < NUM_LANES; owner++) begin
      for (int source = 0; source < NUM_LANES; source++) begin
        request[owner][source] = credit_available[owner]
                              && (stored_valid[source] ? (stored[source].lane == LANE_W'(owner))
                                                       : (source_valid[source] && (arrival[source].lane == LANE_W'(owner))));
      end
      any_grant[owner] = (request[owner] != '0);
    end
  end

  for (genvar owner = 0; owner < NUM_LANES; owner++) begin : g_owner
    vxb_rr_arbiter #(
      .N (NUM_LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[owner]),
      .grant   (grant[owner])
    );

    vxb_credit_counter #(
      .WIDTH (OWNER_CREDIT_W)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit_in (owner_credit[owner]),
      .take      (any_grant[owner]),
      .available (credit_available[owner])
    );
  end

  always_comb begin
    for (int source = 0; source < NUM_LANES; source++) begin
      granted[source] = 1'b0;
      loss[source]    = 1'b0;
      for (int owner = 0; owner < NUM_LANES; owner++) begin
        granted[source] = granted[source] | grant[owner][source];
        loss[source]    = loss[source] | (request[owner][source] & ~grant[owner][source]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Winner toward each owner
  // --------------------------------------------------------------------------

  xbar_req_t winner [NUM_LANES];
  xbar_req_t routed [NUM_LANES];

  // The lane field turns from owner into destination, which is the source
  always_comb begin
    for (int source = 0; source < NUM_LANES; source++) begin
      routed[source]      = head[source];
      routed[source].lane = LANE_W'(source);
    end
    for (int owner = 0; owner < NUM_LANES; owner++) begin
      winner[owner] = '0;
      for (int source = 0; source < NUM_LANES; source++) begin
        if (grant[owner][source]) begin
          winner[owner] = winner[owner] | routed[source];
        end
      end
    end
  end

  for (genvar owner = 0; owner < NUM_LANES; owner++) begin : g_output
    logic            payload_clk;
    logic            valid_q;
    xbar_req_t       payload_q;

    vxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (any_grant[owner]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= any_grant[owner];
      end
    end

    always_ff @(posedge payload_clk) begin
      payload_q <= winner[owner];
    end

    assign owner_valid[owner]                             = valid_q && port_rst_n;
    assign owner_payload[owner*XBAR_REQ_W +: XBAR_REQ_W] = payload_q;
  end

endmodule
