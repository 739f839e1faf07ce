// ============================================================================
// vxb_rsp_xbar.sv
// Response crossbar from owner lanes to response buffers
// ============================================================================

module vxb_rsp_xbar
  import vxb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic [1:0][SEW_W-1:0]           gen_sew,
  input  logic                            collecting,

  // Owner lanes
  input  logic [NUM_LANES-1:0]            owner_alive,
  input  logic [NUM_LANES-1:0]            owner_valid,
  input  logic [NUM_LANES*XBAR_RSP_W-1:0] owner_payload,
  output logic [NUM_LANES-1:0]            owner_credit,

  // Response buffer write ports, credited by the destination word FIFOs
  input  logic [NUM_LANES-1:0]            word_credit,
  output logic [NUM_LANES-1:0]            word_credit_ready,
  input  logic [NUM_LANES-1:0]            drain_read,
  output logic [NUM_LANES-1:0]            write,
  output logic [NUM_LANES-1:0]            write_gen,
  output logic [NUM_LANES*WORD_W-1:0]     write_word,
  output logic [NUM_LANES*8-1:0]          write_mask,
  output logic [NUM_LANES*DATA_W-1:0]     write_data,

  // Responses that lost an arbitration this cycle
  output logic [NUM_LANES-1:0]            loss
);

  localparam int WORD_CREDIT_W = $clog2(WORD_FIFO_DEPTH + 1);

  xbar_rsp_t                        arrival   [NUM_LANES];
  xbar_rsp_t                        stored    [NUM_LANES];
  xbar_rsp_t                        head      [NUM_LANES];
  logic      [7:0]                  head_mask [NUM_LANES];
  logic      [NUM_LANES-1:0]        stored_valid;
  logic      [NUM_LANES-1:0]        granted;
  logic      [NUM_LANES-1:0]        credit_available;
  logic      [NUM_LANES-1:0]        request   [NUM_LANES];
  logic      [NUM_LANES-1:0]        grant     [NUM_LANES];

  // --------------------------------------------------------------------------
  // Owner stages
  // --------------------------------------------------------------------------

  for (genvar owner = 0; owner < NUM_LANES; owner++) begin : g_owner
    logic [XBAR_RSP_W-1:0] stored_bits;

    logic [1:0][SEW_W-1:0] owner_sew;
    logic [SEW_W-1:0]      arrival_sew;
    logic [SEW_W-1:0]      head_sew;

    // Each owner keeps its own copy of both widths beside its stage, one
    // edge behind the sequencer's, because the sequencer's pair would fan
    // out across the whole center onto the late arrival path. A command's
    // first response reaches the top several edges after its dispatch, so
    // no response sees the copy before it has caught up.
    always_ff @(posedge clk) begin
      owner_sew <= gen_sew;
    end

    // The element is copied into every slot of its width on arrival, so
    // that the byte mask alone places it in the buffer entry.
    always_comb begin
      arrival[owner] = xbar_rsp_t'(owner_payload[owner*XBAR_RSP_W +: XBAR_RSP_W]);
      arrival_sew    = owner_sew[arrival[owner].gen];
      case (arrival_sew)
        2'd0:    arrival[owner].data = {8{arrival[owner].data[7:0]}};
        2'd1:    arrival[owner].data = {4{arrival[owner].data[15:0]}};
        2'd2:    arrival[owner].data = {2{arrival[owner].data[31:0]}};
        default: arrival[owner].data = arrival[owner].data;
      endcase
    end

    vxb_xbar_stage #(
      .WIDTH (XBAR_RSP_W),
      .DEPTH (RSP_STAGE_DEPTH)
    ) u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .port_rst_n   (port_rst_n),
      .scan_en      (scan_en),
      .peer_alive   (owner_alive[owner]),
      .in_valid     (owner_valid[owner]),
      .in_data      (arrival[owner]),
      .credit       (owner_credit[owner]),
      .stored_valid (stored_valid[owner]),
      .stored_data  (stored_bits),
      .granted      (granted[owner])
    );

    assign stored[owner] = xbar_rsp_t'(stored_bits);
    assign head[owner]   = stored_valid[owner] ? stored[owner] : arrival[owner];

    // Formed beside the arbiters, ahead of the grant
    assign head_sew = owner_sew[head[owner].gen];

    always_comb begin
      case (head_sew)
        2'd0:    head_mask[owner] = 8'b0000_0001 << head[owner].dest_offset;
        2'd1:    head_mask[owner] = 8'b0000_0011 << {head[owner].dest_offset[2:1], 1'b0};
        2'd2:    head_mask[owner] = 8'b0000_1111 << {head[owner].dest_offset[2], 2'b00};
        default: head_mask[owner] = 8'b1111_1111;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration per destination
  // --------------------------------------------------------------------------

  // The stored head is decoded from registers, and the arrival on its own,
  // so that an arrival passes one gate before the arbiter.
  always_comb begin
    for (int destination = 0; destination < NUM_LANES; destination++) begin
      for (int owner = 0; owner < NUM_LANES; owner++) begin
        request[destination][owner] = credit_available[destination]
                                   && (stored_valid[owner] ? (stored[owner].lane == LANE_W'(destination))
                                                           : (owner_valid[owner] && (arrival[owner].lane == LANE_W'(destination))));
      end
      write[destination] = (request[destination] != '0);
    end
  end

  // A reshuffle's writes send no word, so they take no credit, and each
  // drained entry takes one. No word is outstanding while a reshuffle
  // collects, so its writes find every destination's credits at home.
  for (genvar destination = 0; destination < NUM_LANES; destination++) begin : g_destination
    vxb_rr_arbiter #(
      .N (NUM_LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[destination]),
      .grant   (grant[destination])
    );

    vxb_credit_counter #(
      .WIDTH (WORD_CREDIT_W)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit_in (word_credit[destination]),
      .take      ((write[destination] && !collecting) || drain_read[destination]),
      .available (credit_available[destination])
    );
  end

  assign word_credit_ready = credit_available;

  always_comb begin
    for (int owner = 0; owner < NUM_LANES; owner++) begin
      granted[owner] = 1'b0;
      loss[owner]    = 1'b0;
      for (int destination = 0; destination < NUM_LANES; destination++) begin
        granted[owner] = granted[owner] | grant[destination][owner];
        loss[owner]    = loss[owner] | (request[destination][owner] & ~grant[destination][owner]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Winner toward each response buffer
  // --------------------------------------------------------------------------

  logic              winner_gen  [NUM_LANES];
  logic [WORD_W-1:0] winner_word [NUM_LANES];
  logic [7:0]        winner_mask [NUM_LANES];
  logic [DATA_W-1:0] winner_data [NUM_LANES];

  always_comb begin
    for (int destination = 0; destination < NUM_LANES; destination++) begin
      winner_gen[destination]  = 1'b0;
      winner_word[destination] = '0;
      winner_mask[destination] = '0;
      winner_data[destination] = '0;
      for (int owner = 0; owner < NUM_LANES; owner++) begin
        if (grant[destination][owner]) begin
          winner_gen[destination]  = winner_gen[destination] | head[owner].gen;
          winner_word[destination] = winner_word[destination] | head[owner].dest_word;
          winner_mask[destination] = winner_mask[destination] | head_mask[owner];
          winner_data[destination] = winner_data[destination] | head[owner].data;
        end
      end
      write_gen[destination]                   = winner_gen[destination];
      write_word[destination*WORD_W +: WORD_W] = winner_word[destination];
      write_mask[destination*8 +: 8]           = winner_mask[destination];
      write_data[destination*DATA_W +: DATA_W] = winner_data[destination];
    end
  end

endmodule
