// ============================================================================
// vxb_dest_write.sv
// Destination word buffer, tail merge and completion
// ============================================================================

module vxb_dest_write
  import vxb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       peer_alive,

  // Commands in the partition's slots
  input  command_t [1:0]             commands,

  // Start of a command in the lane, with its plan
  input  logic                       start,
  input  logic                       start_gen,
  input  logic                       plan_no_elements,
  input  logic                       plan_several_elements,
  input  logic [VL_W-LANE_W-1:0]     plan_last_slot,
  input  logic [WORD_W-1:0]          plan_last_word,
  input  logic [DATA_W/8-1:0]        plan_tail_bytes,

  // Old last word, read by the index unit
  input  logic                       tail_valid,
  input  logic                       tail_gen,
  input  logic [DATA_W-1:0]          read_word,

  // Accumulated words from the response buffer
  input  logic                       word_in_valid,
  input  xbar_word_t                 word_in,
  output logic                       word_in_credit,

  // Bank write
  output logic [NUM_BANKS-1:0]       dest_bank,
  output logic [ROW_W-1:0]           dest_row,
  output logic [DATA_W-1:0]          dest_data,
  input  logic                       dest_grant,

  // Gather element written, for the word counts
  output logic                       written,
  output logic [WORD_W-1:0]          written_word,

  // Commands finished, in order
  output logic                       done,
  output logic                       done_gen
);

  localparam int SLOT_W     = VL_W - LANE_W;
  localparam int BYTES      = DATA_W / 8;
  localparam int BUFFER_W   = 1 + WORD_W + DATA_W;
  localparam int WORDS      = 1 << WORD_W;

  // --------------------------------------------------------------------------
  // Registers of each generation
  // --------------------------------------------------------------------------

  logic [1:0][WORD_W-1:0] last_word;
  logic [1:0][BYTES-1:0]  tail_bytes;
  logic [1:0][DATA_W-1:0] tail_word;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic              plan_clk;
    logic              tail_clk;
    logic [WORD_W-1:0] last_word_q;
    logic [BYTES-1:0]  tail_bytes_q;
    logic [DATA_W-1:0] tail_word_q;

    vxb_clock_gate u_plan_gate (
      .clk         (clk),
      .enable      (start && (start_gen == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (plan_clk)
    );

    // A reshuffle writes whole words and keeps no tail
    always_ff @(posedge plan_clk) begin
      last_word_q  <= plan_last_word;
      tail_bytes_q <= commands[slot].reshuffle ? '0 : plan_tail_bytes;
    end

    // Old contents of the last word, for vta = 0
    vxb_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_valid && (tail_gen == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_word_q <= read_word;
    end

    assign last_word[slot]  = last_word_q;
    assign tail_bytes[slot] = tail_bytes_q;
    assign tail_word[slot]  = tail_word_q;
  end

  // --------------------------------------------------------------------------
  // Port register and tail merge
  // --------------------------------------------------------------------------

  logic                 port_valid;
  xbar_word_t           port_word;
  logic [DATA_W-1:0]    byte_mask;
  logic [DATA_W-1:0]    fill;
  logic [DATA_W-1:0]    merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= word_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= word_in;
  end

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      byte_mask[index*8 +: 8] = (port_word.word == last_word[port_word.gen] && tail_bytes[port_word.gen][index]) ? 8'hff : 8'h00;
    end
  end

  assign fill   = commands[port_word.gen].vta ? '1 : tail_word[port_word.gen];
  assign merged = (port_word.data & ~byte_mask) | (fill & byte_mask);

  // --------------------------------------------------------------------------
  // Word buffer and head register
  // --------------------------------------------------------------------------

  // The head register is one of the WORD_FIFO_DEPTH credited entries. It
  // drives the bank request from flops, which keeps the word buffer's read
  // mux out of the bank grant loop.
  logic                 head_free;
  logic                 buffer_valid;
  logic                 buffer_push;
  logic                 buffer_pop;
  logic                 bypass;
  logic                 head_load;
  logic                 buffer_gen;
  logic [WORD_W-1:0]    buffer_word;
  logic [DATA_W-1:0]    buffer_data;
  logic                 head_gen;
  logic [WORD_W-1:0]    head_word;
  logic [DATA_W-1:0]    head_data;
  logic [REG_W-1:0]     head_vd;
  logic [BANK_W-1:0]    head_bank_number;
  logic                 head_clk;
  logic                 dest_gen;

  assign head_free   = (dest_bank == '0) || dest_grant;
  assign buffer_pop  = head_free && buffer_valid;
  assign bypass      = head_free && !buffer_valid && port_valid;
  assign buffer_push = port_valid && !bypass;
  assign head_load   = buffer_pop || bypass;

  vxb_gated_fifo #(
    .WIDTH (BUFFER_W),
    .DEPTH (WORD_FIFO_DEPTH - 1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .in_data   ({port_word.gen, port_word.word, merged}),
    .pop       (buffer_pop),
    .out_valid (buffer_valid),
    .out_data  ({buffer_gen, buffer_word, buffer_data})
  );

  assign head_gen         = buffer_valid ? buffer_gen : port_word.gen;
  assign head_word        = buffer_valid ? buffer_word : port_word.word;
  assign head_data        = buffer_valid ? buffer_data : merged;
  assign head_vd          = commands[head_gen].vd;
  assign head_bank_number = head_word[BANK_W-1:0] + head_vd[BANK_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_bank <= '0;
    end else if (head_load) begin
      dest_bank <= NUM_BANKS'(1) << head_bank_number;
    end else if (dest_grant) begin
      dest_bank <= '0;
    end
  end

  vxb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    dest_row     <= {head_vd, head_word[WORD_W-1:BANK_W]};
    dest_data    <= head_data;
    dest_gen     <= head_gen;
    written_word <= head_word;
  end

  assign written = dest_grant && !commands[dest_gen].reshuffle;

  vxb_credit_source #(
    .CREDITS (WORD_FIFO_DEPTH)
  ) u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .peer_alive (peer_alive),
    .freed      (dest_grant),
    .credit     (word_in_credit)
  );

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // Every arriving word of a gather carries one new element, so the lane is
  // done with a command when it has written as many of its words as it has
  // elements. A reshuffle sends every word of vd once. words_after counts
  // the writes that follow the next one, and both counts are prepared ahead
  // of the bank grant, which then only selects.
  logic [1:0][SLOT_W-1:0] words_after;
  logic [1:0]             last_left;
  logic [1:0]             finishing;
  logic [1:0]             finished;
  logic                   report_gen;
  logic                   report;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      finishing[slot] = (start && (start_gen == 1'(slot)) && plan_no_elements && !commands[slot].reshuffle)
                     || (dest_grant && (dest_gen == 1'(slot)) && last_left[slot]);
    end
  end

  // A command that finishes ahead of the older one waits for its report
  assign report = finishing[report_gen] || finished[report_gen];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_after <= '0;
      last_left   <= '0;
      finished    <= '0;
      report_gen  <= 1'b0;
      done        <= 1'b0;
      done_gen    <= 1'b0;
    end else begin
      done       <= report;
      done_gen   <= report_gen;
      report_gen <= report_gen ^ report;
      for (int slot = 0; slot < 2; slot++) begin
        finished[slot] <= (finished[slot] || finishing[slot]) && !(report && (report_gen == 1'(slot)));
        if (start && (start_gen == 1'(slot)) && commands[slot].reshuffle) begin
          words_after[slot] <= SLOT_W'(WORDS - 1);
          last_left[slot]   <= 1'b0;
        end else if (start && (start_gen == 1'(slot))) begin
          words_after[slot] <= plan_last_slot;
          last_left[slot]   <= !plan_no_elements && !plan_several_elements;
        end else if (dest_grant && (dest_gen == 1'(slot))) begin
          words_after[slot] <= words_after[slot] - 1'b1;
          last_left[slot]   <= (words_after[slot] == SLOT_W'(1));
        end
      end
    end
  end

endmodule
