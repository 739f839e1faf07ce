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

  // Command and its plan
  input  logic                       cmd_new,
  input  logic [REG_W-1:0]           cmd_vd,
  input  logic                       cmd_vta,
  input  logic                       cmd_reshuffle,
  input  logic                       plan_no_elements,
  input  logic                       plan_several_elements,
  input  logic [VL_W-LANE_W-1:0]     plan_last_slot,
  input  logic [WORD_W-1:0]          plan_last_word,
  input  logic [DATA_W/8-1:0]        plan_tail_bytes,

  // Old last word, read by the index unit
  input  logic                       tail_valid,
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

  output logic                       done
);

  localparam int SLOT_W     = VL_W - LANE_W;
  localparam int BYTES      = DATA_W / 8;
  localparam int BUFFER_W   = WORD_W + DATA_W;
  localparam int WORDS      = 1 << WORD_W;

  // --------------------------------------------------------------------------
  // Gather registers
  // --------------------------------------------------------------------------

  logic                 plan_clk;
  logic [WORD_W-1:0]    last_word;
  logic [BYTES-1:0]     tail_bytes;

  vxb_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (cmd_new),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  // A reshuffle writes whole words and keeps no tail
  always_ff @(posedge plan_clk) begin
    last_word  <= plan_last_word;
    tail_bytes <= cmd_reshuffle ? '0 : plan_tail_bytes;
  end

  // Old contents of the last word, for vta = 0
  logic                 tail_clk;
  logic [DATA_W-1:0]    tail_word;

  vxb_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_valid),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_word <= read_word;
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
      byte_mask[index*8 +: 8] = (port_word.word == last_word && tail_bytes[index]) ? 8'hff : 8'h00;
    end
  end

  assign fill   = cmd_vta ? '1 : tail_word;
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
  logic [WORD_W-1:0]    buffer_word;
  logic [DATA_W-1:0]    buffer_data;
  logic [WORD_W-1:0]    head_word;
  logic [DATA_W-1:0]    head_data;
  logic [BANK_W-1:0]    head_bank_number;
  logic                 head_clk;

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
    .in_data   ({port_word.word, merged}),
    .pop       (buffer_pop),
    .out_valid (buffer_valid),
    .out_data  ({buffer_word, buffer_data})
  );

  assign head_word        = buffer_valid ? buffer_word : port_word.word;
  assign head_data        = buffer_valid ? buffer_data : merged;
  assign head_bank_number = head_word[BANK_W-1:0] + cmd_vd[BANK_W-1:0];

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
    dest_row  <= {cmd_vd, head_word[WORD_W-1:BANK_W]};
    dest_data <= head_data;
  end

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
  // done when it has written as many words as it has elements. A reshuffle
  // sends every word of vd once. words_after counts the writes that follow
  // the next one, and both counts are prepared ahead of the bank grant, which
  // then only selects.
  logic [SLOT_W-1:0]    words_after;
  logic                 last_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_after <= '0;
      last_left   <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= (cmd_new && plan_no_elements && !cmd_reshuffle) || (dest_grant && last_left);
      if (cmd_new && cmd_reshuffle) begin
        words_after <= SLOT_W'(WORDS - 1);
        last_left   <= 1'b0;
      end else if (cmd_new) begin
        words_after <= plan_last_slot;
        last_left   <= !plan_no_elements && !plan_several_elements;
      end else if (dest_grant) begin
        words_after <= words_after - 1'b1;
        last_left   <= (words_after == SLOT_W'(1));
      end
    end
  end

endmodule
