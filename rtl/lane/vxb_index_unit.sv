// ============================================================================
// vxb_index_unit.sv
// Index reads, decode and crossbar requests of one lane
// ============================================================================

module vxb_index_unit
  import vxb_pkg::*;
#(
  parameter int ZERO_SLOTS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [LANE_W-1:0]                lane_number,

  // Commands in the partition's slots and the plan of the one being read
  input  logic                             cmd_take,
  input  command_t                         read_command,
  input  command_t                         decode_command,
  output logic                             read_gen,
  output logic                             decode_gen,
  output logic                             start,
  input  logic                             plan_no_elements,
  input  logic                             plan_several_elements,
  input  logic [VL_W-LANE_W-1:0]           plan_last_slot,
  input  logic [VL_W-LANE_W-1:0]           plan_last_slot_less,
  input  logic                             plan_tail_first,
  input  logic [NUM_BANKS-1:0]             plan_tail_bank,
  input  logic [ROW_W-1:0]                 plan_tail_row,

  // Bank access
  output logic [NUM_BANKS-1:0]             index_bank,
  output logic [NUM_BANKS-1:0]             index_bank_held,
  output logic [ROW_W-1:0]                 index_row,
  input  logic                             index_grant,
  input  logic [NUM_BANKS-1:0]             index_blocked,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_rdata,
  output logic [DATA_W-1:0]                read_word,
  output logic                             tail_valid,

  // Destination words with elements still on their way
  input  logic [(1<<WORD_W)-1:0]           word_busy,
  output logic                             element_read,
  output logic [WORD_W-1:0]                element_word,

  // Requests toward the owners
  output logic                             req_out_valid,
  output xbar_req_t                        req_out,
  input  logic                             req_out_credit,

  // Zero elements
  output logic                             zero_push,
  output logic                             zero_gen,
  output logic [WORD_W-1:0]                zero_word,
  output logic [OFFSET_W-1:0]              zero_offset,
  input  logic                             zero_release
);

  localparam int SLOT_W     = VL_W - LANE_W;
  localparam int ELEMENT_W  = SLOT_W - 1;
  localparam int CREDIT_W   = $clog2(REQ_STAGE_DEPTH + 1);
  localparam int ZERO_W     = $clog2(ZERO_SLOTS + 1);

  // --------------------------------------------------------------------------
  // Index word address
  // --------------------------------------------------------------------------

  // Index width code: 16-bit indices for ei16, SEW-wide otherwise. With ei16
  // at SEW 8 the group is two registers and the word count passes 31.
  logic [REG_W-1:0]  cmd_vd;
  logic [REG_W-1:0]  cmd_vs1;
  logic [SEW_W-1:0]  cmd_sew;
  logic [SEW_W-1:0]  index_code;
  logic [REG_W-1:0]  vs1_next;

  assign cmd_vd     = read_command.vd;
  assign cmd_vs1    = read_command.vs1;
  assign cmd_sew    = read_command.sew;
  assign index_code = read_command.ei16 ? SEW_W'(1) : cmd_sew;
  assign vs1_next   = cmd_vs1 + 1'b1;

  function automatic logic [OFFSET_W-1:0] byte_of(input logic [ELEMENT_W-1:0] element,
                                                  input logic [SEW_W-1:0] code);
    logic [OFFSET_W-1:0] slot;
    slot    = element[OFFSET_W-1:0] & (3'b111 >> code);
    byte_of = slot << code;
  endfunction

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic                   tail_pending;
  logic                   reading;
  logic [SLOT_W-1:0]      reads_after;
  logic [ELEMENT_W-1:0]   next_element;
  logic [NUM_BANKS-1:0]   request_bank;
  logic [ROW_W-1:0]       request_row;
  logic                   credits_ok;

  logic                   first_wanted;
  logic [NUM_BANKS-1:0]   first_bank;
  logic [ROW_W-1:0]       first_row;
  logic                   reading_tail;
  logic [ELEMENT_W-1:0]   element;
  logic                   index_read;
  logic                   tail_read;

  // The first read of a command is decoded from its slot in the lane's start
  // cycle: the tail word when one is needed, else the first index word
  // (word 0 of vs1). Element 0 waits while word 0 of the command before is
  // incomplete.
  assign first_wanted = !plan_no_elements && (plan_tail_first || (credits_ok && !word_busy[0]));
  assign first_bank   = !first_wanted ? '0 : plan_tail_first ? plan_tail_bank : NUM_BANKS'(1) << cmd_vs1[BANK_W-1:0];
  assign first_row    = plan_tail_first ? plan_tail_row : {cmd_vs1, 3'b000};

  assign index_bank      = start ? first_bank : request_bank;
  assign index_row       = start ? first_row : request_row;
  assign index_bank_held = request_bank;
  assign reading_tail    = start ? plan_tail_first : tail_pending;
  assign element         = next_element;
  assign tail_read       = index_grant && reading_tail;

  // In the first cycle the read of element 0 is granted when its bank, bank
  // vs1 mod 4, is not blocked. Taking that from the vs1 bank rather than from
  // the shared grant keeps the tail address off the element registers.
  logic first_index_wanted;
  logic first_index_free;

  assign first_index_wanted = !plan_no_elements && !plan_tail_first && credits_ok && !word_busy[0];
  assign first_index_free   = !index_blocked[cmd_vs1[BANK_W-1:0]];
  assign index_read         = start ? (first_index_wanted && first_index_free) : (index_grant && !tail_pending);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Each index read holds a request credit and a zero slot until its decode,
  // which hands back the one that the element does not use. The decode
  // results come back from their registers, to keep the macro output out of
  // the request path.
  logic                   credit_in;
  logic                   zero_returned;
  logic [CREDIT_W-1:0]    request_credits;
  logic [CREDIT_W-1:0]    request_credits_base;
  logic [ZERO_W-1:0]      zero_space;
  logic [ZERO_W-1:0]      zero_space_base;
  logic                   ok_stay;
  logic                   ok_step;
  logic                   request_decoded;
  logic                   zero_decoded;
  logic                   chunk_send;
  logic                   credit_taken;

  assign request_credits_base = request_credits + CREDIT_W'(credit_in) + CREDIT_W'(zero_returned);
  assign zero_space_base      = zero_space + ZERO_W'(req_out_valid) + ZERO_W'(zero_release);
  assign ok_stay              = (request_credits_base != '0) && (zero_space_base != '0);
  assign ok_step              = (request_credits_base > CREDIT_W'(1)) && (zero_space_base > ZERO_W'(1));

  // A reshuffle chunk takes a credit and a zero slot as an index read does.
  // Its slot comes back with req_out_valid one cycle later.
  assign credit_taken = index_read || chunk_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in       <= 1'b0;
      zero_returned   <= 1'b0;
      request_credits <= '0;
      zero_space      <= ZERO_W'(ZERO_SLOTS);
      credits_ok      <= 1'b0;
    end else begin
      credit_in       <= req_out_credit;
      zero_returned   <= zero_decoded;
      request_credits <= request_credits_base - CREDIT_W'(credit_taken);
      zero_space      <= zero_space_base - ZERO_W'(credit_taken);
      credits_ok      <= credit_taken ? ok_step : ok_stay;
    end
  end

  // --------------------------------------------------------------------------
  // Next request
  // --------------------------------------------------------------------------

  // The next request is prepared for both outcomes of this cycle's grant,
  // which then only picks one. The grant depends on the operand requests of
  // the cycle and arrives late. The index word of the next element and the
  // word after it are kept in registers, with the element's position in its
  // word, so that both addresses are a register select and a 2-bit add. All
  // three return to the first element after the last read, which needs no
  // knowledge of the next gather.
  logic [WORD_W:0]        word_stay;
  logic [WORD_W:0]        word_after;
  logic [OFFSET_W-1:0]    position;
  logic                   position_last;
  logic                   left_stay;
  logic                   left_step;
  logic [SLOT_W-1:0]      reads_after_stay;
  logic [SLOT_W-1:0]      reads_after_step;
  logic [NUM_BANKS-1:0]   word_bank;
  logic [NUM_BANKS-1:0]   after_bank;
  logic [NUM_BANKS-1:0]   bank_stay;
  logic [NUM_BANKS-1:0]   bank_step;
  logic [ROW_W-1:0]       row_stay;
  logic [ROW_W-1:0]       row_step;
  logic [ROW_W-1:0]       row_after;

  assign position_last   = (position == (3'b111 >> index_code));
  // reads_after counts the reads that follow the next one, so that a new
  // gather loads the plan's last slot and needs no increment.
  assign left_stay        = start ? !plan_no_elements : reading;
  assign left_step        = start ? plan_several_elements : (reading && reads_after != '0);
  assign reads_after_stay = start ? plan_last_slot : reads_after;
  assign reads_after_step = start ? plan_last_slot_less : reads_after - 1'b1;

  vxb_index_address u_address_stay (
    .word_count (word_stay),
    .vs1        (cmd_vs1),
    .vs1_next   (vs1_next),
    .bank       (word_bank),
    .row        (row_stay)
  );

  vxb_index_address u_address_after (
    .word_count (word_after),
    .vs1        (cmd_vs1),
    .vs1_next   (vs1_next),
    .bank       (after_bank),
    .row        (row_after)
  );

  // An element that opens a destination word waits until that word of the
  // command before has every element written, because both commands share
  // the word's response buffer entry.
  logic [OFFSET_W-1:0]  dest_mask;
  logic [OFFSET_W-1:0]  dest_position;
  logic [ELEMENT_W-1:0] dest_word_wide;
  logic [WORD_W-1:0]    dest_word;
  logic                 blocked_stay;
  logic                 blocked_step;

  assign dest_mask      = 3'b111 >> cmd_sew;
  assign dest_position  = element[OFFSET_W-1:0] & dest_mask;
  assign dest_word_wide = element >> (3 - cmd_sew);
  assign dest_word      = dest_word_wide[WORD_W-1:0];
  assign blocked_stay   = (dest_position == '0) && word_busy[dest_word];
  assign blocked_step   = (dest_position == dest_mask) && word_busy[dest_word + 1'b1];

  assign element_read = index_read;
  assign element_word = dest_word;

  // The next element shares the word unless this one is the word's last
  assign bank_stay = (left_stay && ok_stay && !blocked_stay) ? word_bank : '0;
  assign bank_step = !(left_step && ok_step && !blocked_step) ? '0 : position_last ? after_bank : word_bank;
  assign row_step  = position_last ? row_after : row_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
      reading      <= 1'b0;
      reads_after  <= '0;
      next_element <= '0;
      word_stay    <= '0;
      word_after   <= (WORD_W + 1)'(1);
      position     <= '0;
      request_bank <= '0;
    end else begin
      tail_pending <= reading_tail && !index_grant;
      reading      <= index_read ? left_step : left_stay;
      reads_after  <= index_read ? reads_after_step : reads_after_stay;
      if (index_read && !left_step) begin
        next_element <= '0;
        word_stay    <= '0;
        word_after   <= (WORD_W + 1)'(1);
        position     <= '0;
      end else if (index_read) begin
        next_element <= next_element + 1'b1;
        if (position_last) begin
          word_stay  <= word_after;
          word_after <= word_after + 1'b1;
          position   <= '0;
        end else begin
          position <= position + 1'b1;
        end
      end
      if (reading_tail && !index_grant) begin
        request_bank <= index_bank;
      end else if (index_read) begin
        request_bank <= bank_step;
      end else begin
        request_bank <= bank_stay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading_tail && !index_grant) begin
      request_row <= index_row;
    end else if (index_read) begin
      request_row <= row_step;
    end else begin
      request_row <= row_stay;
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic                   read_valid;
  logic [NUM_BANKS-1:0]   read_bank;
  logic [OFFSET_W-1:0]    read_byte;
  logic [WORD_W-1:0]      read_dest_word;
  logic [OFFSET_W-1:0]    read_dest_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      read_valid <= index_read;
      tail_valid <= tail_read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank        <= index_bank;
    read_byte        <= position << index_code;
    read_dest_word   <= dest_word;
    read_dest_offset <= byte_of(element, cmd_sew);
    decode_gen       <= read_gen;
  end

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_word = read_word | (read_bank[bank] ? bank_rdata[bank] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  // Indices are compared at their full width: every bit from log2(VLMAX)
  // up to the index width must be zero. VLMAX = 2^(11 - sew). The range
  // mask is moved to the element's place in the word instead of moving the
  // word, which keeps the shifter off the path from the macro output.
  logic [SEW_W-1:0]       decode_sew;
  logic [SEW_W-1:0]       decode_code;
  logic [DATA_W-1:0]      index_mask;
  logic [DATA_W-1:0]      range_mask;
  logic [DATA_W-1:0]      range_mask_placed;
  logic [10:0]            index_shifted;
  logic [10:0]            index_value;
  logic                   out_of_range;
  logic [WORD_W-1:0]      source_word;
  logic [OFFSET_W-1:0]    source_offset;
  logic [BANK_W-1:0]      source_bank;
  xbar_req_t              request;

  assign decode_sew  = decode_command.sew;
  assign decode_code = decode_command.ei16 ? SEW_W'(1) : decode_sew;

  always_comb begin
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      index_mask[bit_index] = (bit_index < (8 << decode_code));
      range_mask[bit_index] = index_mask[bit_index] && (bit_index >= 11 - int'(decode_sew));
    end
  end

  assign range_mask_placed = range_mask << {read_byte, 3'b000};
  assign out_of_range      = |(read_word & range_mask_placed);
  assign index_shifted     = 11'(read_word >> {read_byte, 3'b000});
  assign index_value       = index_shifted & index_mask[10:0];

  always_comb begin
    case (decode_sew)
      2'd0:    source_word = index_value[10:6];
      2'd1:    source_word = index_value[9:5];
      2'd2:    source_word = index_value[8:4];
      default: source_word = index_value[7:3];
    endcase
  end

  assign source_offset = (index_value[5:3] & (3'b111 >> decode_sew)) << decode_sew;
  assign source_bank   = source_word[BANK_W-1:0] + decode_command.vs2[BANK_W-1:0];

  assign request.gen         = decode_gen;
  assign request.lane        = index_value[LANE_W-1:0];
  assign request.bank        = source_bank;
  assign request.row         = {decode_command.vs2, source_word[WORD_W-1:BANK_W]};
  assign request.src_offset  = source_offset;
  assign request.dest_word   = read_dest_word;
  assign request.dest_offset = read_dest_offset;

  assign request_decoded = read_valid && !out_of_range;
  assign zero_decoded    = read_valid && out_of_range;

  // --------------------------------------------------------------------------
  // Reshuffle chunks
  // --------------------------------------------------------------------------

  // A reshuffle reads no index. The lane asks for the 256 bytes of its own
  // slice of vd in 256 >> chunk_sew chunks, one a cycle while a credit is left.
  logic                   moving;
  logic [7:0]             chunk;
  logic [7:0]             chunk_last;
  xbar_req_t              chunk_request;

  assign chunk_last = 8'hff >> read_command.chunk_sew;
  assign chunk_send = moving && credits_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moving <= 1'b0;
      chunk  <= '0;
    end else if (start) begin
      moving <= read_command.reshuffle;
    end else if (chunk_send) begin
      if (chunk == chunk_last) begin
        moving <= 1'b0;
        chunk  <= '0;
      end else begin
        chunk <= chunk + 1'b1;
      end
    end
  end

  vxb_chunk_address u_chunk_address (
    .chunk       (chunk),
    .lane_number (lane_number),
    .gen         (read_gen),
    .vd          (cmd_vd),
    .sew         (cmd_sew),
    .old_sew     (read_command.old_sew),
    .chunk_sew   (read_command.chunk_sew),
    .request     (chunk_request)
  );

  // --------------------------------------------------------------------------
  // Command order
  // --------------------------------------------------------------------------

  // The lane reads one command at a time. The next one starts in the cycle
  // after the last read of the one before, or after the partition takes it
  // when the lane is idle. The read pointer moves on as the reads end, so
  // that it already names the next slot in the start cycle.
  logic waiting;
  logic idle;
  logic ending;
  logic pending;

  assign idle    = !start && !reading && !tail_pending && !moving;
  assign ending  = (start && plan_no_elements && !read_command.reshuffle)
                || (index_read && !left_step)
                || (chunk_send && (chunk == chunk_last));
  assign pending = waiting || cmd_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start    <= 1'b0;
      waiting  <= 1'b0;
      read_gen <= 1'b0;
    end else begin
      start    <= pending && (idle || ending);
      waiting  <= pending && !(idle || ending);
      read_gen <= read_gen ^ ending;
    end
  end

  // --------------------------------------------------------------------------
  // Request register and zero elements
  // --------------------------------------------------------------------------

  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_out_valid <= 1'b0;
    end else begin
      req_out_valid <= request_decoded || chunk_send;
    end
  end

  vxb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (read_valid || chunk_send),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_out <= read_valid ? request : chunk_request;
  end

  // A zero element enters the response path from the registers, one cycle
  // after its decode, which keeps the range check off the buffer's counters.
  assign zero_push   = zero_returned;
  assign zero_gen    = req_out.gen;
  assign zero_word   = req_out.dest_word;
  assign zero_offset = req_out.dest_offset;

endmodule
