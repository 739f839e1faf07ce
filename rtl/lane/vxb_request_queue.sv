// ============================================================================
// vxb_request_queue.sv
// Owner request queue with oldest-first bank grant
// ============================================================================

module vxb_request_queue
  import vxb_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 peer_alive,

  // Request crossbar port
  input  logic                 in_valid,
  input  xbar_req_t            in_request,
  output logic                 in_credit,

  // Bank grant
  input  logic [NUM_BANKS-1:0] bank_taken,
  input  logic                 grant_allowed,
  output logic                 granted,
  output logic [NUM_BANKS-1:0] grant_bank,
  output logic [ROW_W-1:0]     grant_row,
  output logic                 conflict,

  // Entry read in the previous cycle
  output logic                 source_valid,
  output logic                 source_gen,
  output logic [NUM_BANKS-1:0] source_bank,
  output logic [OFFSET_W-1:0]  source_offset,
  output logic [LANE_W-1:0]    source_dest_lane,
  output logic [WORD_W-1:0]    source_dest_word,
  output logic [OFFSET_W-1:0]  source_dest_offset
);

  typedef struct packed {
    logic                 gen;
    logic [NUM_BANKS-1:0] bank;
    logic [ROW_W-1:0]     row;
    logic [OFFSET_W-1:0]  src_offset;
    logic [LANE_W-1:0]    dest_lane;
    logic [WORD_W-1:0]    dest_word;
    logic [OFFSET_W-1:0]  dest_offset;
  } entry_t;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic      port_valid;
  xbar_req_t port_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_request <= in_request;
  end

  // --------------------------------------------------------------------------
  // Slot allocation
  // --------------------------------------------------------------------------

  // The credit loop leaves a free slot among the registered valid bits
  // whenever the port register holds a request.
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] write_slot;
  logic             slot_found;
  entry_t           new_entry;

  always_comb begin
    slot_found = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      write_slot[index] = port_valid && !entry_valid[index] && !slot_found;
      slot_found        = slot_found || !entry_valid[index];
    end
  end

  assign new_entry.gen         = port_request.gen;
  assign new_entry.bank        = NUM_BANKS'(1) << port_request.bank;
  assign new_entry.row         = port_request.row;
  assign new_entry.src_offset  = port_request.src_offset;
  assign new_entry.dest_lane   = port_request.lane;
  assign new_entry.dest_word   = port_request.dest_word;
  assign new_entry.dest_offset = port_request.dest_offset;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  entry_t [DEPTH-1:0] entries;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    vxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= new_entry;
    end

    assign entries[index] = stored;
  end

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------

  // older[j][i] is set when entry j was written before entry i. Only the
  // pairs j < i are stored; the others are their complements.
  logic [DEPTH-1:0] older [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_age_row
    for (genvar column = 0; column < DEPTH; column++) begin : g_age_column
      if (row < column) begin : g_stored
        logic row_first;

        always_ff @(posedge clk) begin
          if (write_slot[column]) begin
            row_first <= 1'b1;
          end else if (write_slot[row]) begin
            row_first <= 1'b0;
          end
        end

        assign older[row][column] = row_first;
        assign older[column][row] = !row_first;
      end else if (row == column) begin : g_diagonal
        assign older[row][column] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest-first grant
  // --------------------------------------------------------------------------

  // The bank grant is a one-cycle loop that ends at the macro pins, and only
  // bank_taken arrives late in it. The banks of the older entries are
  // therefore collected first, so that bank_taken passes through one mux and
  // one wide NOR per entry.
  logic [NUM_BANKS-1:0] older_banks [DEPTH];
  logic [DEPTH-1:0]     taken_hit;
  logic [DEPTH-1:0]     older_free_hit;
  logic [DEPTH-1:0]     grant;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      older_banks[index] = '0;
      for (int other = 0; other < DEPTH; other++) begin
        if (entry_valid[other] && older[other][index]) begin
          older_banks[index] = older_banks[index] | entries[other].bank;
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      taken_hit[index]      = |(entries[index].bank & bank_taken);
      older_free_hit[index] = |(older_banks[index] & ~bank_taken);
      grant[index]          = entry_valid[index] && grant_allowed && !taken_hit[index] && !older_free_hit[index];
    end
  end

  always_comb begin
    grant_bank = '0;
    grant_row  = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (grant[index]) begin
        grant_bank = grant_bank | entries[index].bank;
        grant_row  = grant_row | entries[index].row;
      end
    end
  end

  assign granted  = |grant;
  assign conflict = grant_allowed && |(entry_valid & taken_hit);

  // --------------------------------------------------------------------------
  // Granted entry
  // --------------------------------------------------------------------------

  // The rest of the granted entry is read in the next cycle, which keeps the
  // grant nets light. A freed slot is written at the end of that cycle at
  // the earliest, so its contents still hold. Valid and bank, which select
  // the macro output, are registered on their own.
  logic [DEPTH-1:0] source_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_slot  <= '0;
      source_valid <= 1'b0;
    end else begin
      source_slot  <= grant;
      source_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    source_bank <= grant_bank;
  end

  always_comb begin
    source_gen         = 1'b0;
    source_offset      = '0;
    source_dest_lane   = '0;
    source_dest_word   = '0;
    source_dest_offset = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (source_slot[index]) begin
        source_gen         = source_gen | entries[index].gen;
        source_offset      = source_offset | entries[index].src_offset;
        source_dest_lane   = source_dest_lane | entries[index].dest_lane;
        source_dest_word   = source_dest_word | entries[index].dest_word;
        source_dest_offset = source_dest_offset | entries[index].dest_offset;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid bits and credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~grant) | write_slot;
    end
  end

  vxb_credit_source #(
    .CREDITS (DEPTH)
  ) u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .peer_alive (peer_alive),
    .freed      (granted),
    .credit     (in_credit)
  );

endmodule
