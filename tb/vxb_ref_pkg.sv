// ============================================================================
// vxb_ref_pkg.sv
// Reference model of registers, gathers and ring
// ============================================================================

package vxb_ref_pkg;

  localparam int REGISTER_COUNT      = 32;
  localparam int LANE_COUNT     = 8;
  localparam int WORD_COUNT     = 32;
  localparam int BANK_COUNT     = 4;
  localparam int NODE_COUNT     = 5;
  localparam int COUNTER_COUNT = 4;
  localparam int TOP_NODE      = 4;

  // ==========================================================================
  // Geometry
  // ==========================================================================

  function automatic int sew_bits(int sew_code);
    return 8 << sew_code;
  endfunction

  function automatic int vlmax(int sew_code);
    return 2048 >> sew_code;
  endfunction

  function automatic int bank_of(int vreg, int word);
    return (word + vreg) % BANK_COUNT;
  endfunction

  function automatic int lane_element_count(int vl, int lane);
    return (vl > lane) ? (vl - lane + 7) / 8 : 0;
  endfunction

  function automatic bit [9:0] word_address(int vreg, int word);
    return {vreg[4:0], word[4:0]};
  endfunction

  // Index group is two registers only for 16-bit indices at SEW 8
  function automatic bit two_register_index(int sew_code, bit ei16);
    return ei16 && (sew_code == 0);
  endfunction

  // vs2 in the index group of vrgatherei16.vv is read at SEW and at 16 bits, which no layout serves
  // unless SEW is 16
  function automatic bit reads_two_widths(int vs1, int vs2, int sew_code, bit ei16);
    if (!ei16 || sew_code == 1) return 0;
    return (vs2 == vs1) || (two_register_index(sew_code, ei16) && (vs2 == vs1 + 1));
  endfunction

  function automatic bit gather_reserved(int vd, int vs1, int vs2, int sew_code, int vl, bit ei16);
    bit two = two_register_index(sew_code, ei16);
    if (vl > vlmax(sew_code)) return 1;
    if (vd == vs2) return 1;
    if (vd == vs1) return 1;
    if (two && (vd == vs1 + 1)) return 1;
    if (two && (vs1 % 2 == 1)) return 1;
    if (reads_two_widths(vs1, vs2, sew_code, ei16)) return 1;
    return 0;
  endfunction

  function automatic bit [7:0] byte_mask(int byte_offset, int bytes);
    bit [7:0] mask = 0;
    for (int b = 0; b < bytes; b++) mask[byte_offset + b] = 1'b1;
    return mask;
  endfunction

  function automatic bit [63:0] expand_mask(bit [7:0] bytes);
    bit [63:0] bits;
    for (int b = 0; b < 8; b++) bits[8*b +: 8] = {8{bytes[b]}};
    return bits;
  endfunction

  // ==========================================================================
  // Commands and their overlap
  // ==========================================================================

  typedef struct packed {
    int vd;
    int vs1;
    int vs2;
    int sew;
    int vl;
    bit vta;
    bit ei16;
    bit reshuffle;
    int old_sew;
  } model_command_t;

  function automatic bit command_reserved(model_command_t command);
    if (command.reshuffle) return 0;
    return gather_reserved(command.vd, command.vs1, command.vs2, command.sew, command.vl, command.ei16);
  endfunction

  // Reserved gathers, vl = 0 and reshuffles to their own width never reach the lanes
  function automatic bit completes_at_once(model_command_t command);
    if (command.reshuffle) return command.sew == command.old_sew;
    return command_reserved(command) || command.vl == 0;
  endfunction

  function automatic bit [31:0] written_registers(model_command_t command);
    bit [31:0] set = '0;
    if (!completes_at_once(command)) set[command.vd] = 1'b1;
    return set;
  endfunction

  // Both registers of a two-register index group count, and a reshuffle reads its own vd
  function automatic bit [31:0] read_registers(model_command_t command);
    bit [31:0] set = '0;
    if (completes_at_once(command)) return set;
    if (command.reshuffle) begin
      set[command.vd] = 1'b1;
      return set;
    end
    set[command.vs2] = 1'b1;
    set[command.vs1] = 1'b1;
    if (two_register_index(command.sew, command.ei16)) set[(command.vs1 + 1) % 32] = 1'b1;
    return set;
  endfunction

  // A dispatched gather may start while the one before it runs when neither is a reshuffle and neither
  // writes a register that the other reads or writes
  function automatic bit may_overlap(model_command_t running, model_command_t next);
    bit [31:0] running_used = read_registers(running) | written_registers(running);
    bit [31:0] next_used    = read_registers(next) | written_registers(next);
    if (running.reshuffle || next.reshuffle) return 0;
    return (written_registers(next) & running_used) == 0 && (written_registers(running) & next_used) == 0;
  endfunction

  // Words of one lane that a gather of this shape writes
  function automatic int lane_written_words(int vl, int lane, int sew_code);
    int count = lane_element_count(vl, lane);
    int per_word = 64 / sew_bits(sew_code);
    return (count + per_word - 1) / per_word;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats in every simulator
  class vxb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      if (limit <= 1) return 0;
      return int'(value[62:0] % 63'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Register file
  // ==========================================================================

  // Register byte b at layout width width_bits: byte b mod (width_bits / 8) of element b div
  // (width_bits / 8), placed by the element formula
  function automatic void byte_place(int byte_number, int width_bits, output int lane, output int word,
                                     output int offset);
    int bytes    = width_bits / 8;
    int element  = byte_number / bytes;
    int per_word = 64 / width_bits;
    int slot     = element / LANE_COUNT;
    lane   = element % LANE_COUNT;
    word   = slot / per_word;
    offset = (slot % per_word) * bytes + byte_number % bytes;
  endfunction

  class vxb_register_model;
    localparam int REGISTER_BYTES = LANE_COUNT * WORD_COUNT * 8;

    bit [63:0] data   [REGISTER_COUNT][LANE_COUNT][WORD_COUNT];
    bit [7:0]  known  [REGISTER_COUNT][LANE_COUNT][WORD_COUNT];

    // Layout width of each register in bits, 0 while it holds random bytes that the testbench has
    // written at no particular width. Such a register takes the width of its first use as it is.
    int        layout [REGISTER_COUNT];

    function new();
      for (int r = 0; r < REGISTER_COUNT; r++) begin
        layout[r] = 0;
        for (int l = 0; l < LANE_COUNT; l++)
          for (int w = 0; w < WORD_COUNT; w++) begin
            data[r][l][w]  = '0;
            known[r][l][w] = '0;
          end
      end
    endfunction

    // Byte of a register by its RVV number, through the register's layout
    function bit [7:0] get_byte(int vreg, int byte_number, output bit is_known);
      int lane;
      int word;
      int offset;
      byte_place(byte_number, (layout[vreg] == 0) ? 64 : layout[vreg], lane, word, offset);
      is_known = known[vreg][lane][word][offset];
      return data[vreg][lane][word][8*offset +: 8];
    endfunction

    // The same bytes moved to the layout of another width, as a reshuffle does
    function void relayout(int vreg, int width_bits);
      bit [63:0] moved       [LANE_COUNT][WORD_COUNT];
      bit [7:0]  moved_known [LANE_COUNT][WORD_COUNT];
      int        lane;
      int        word;
      int        offset;
      bit        is_known;
      bit [7:0]  value;
      if (layout[vreg] == 0 || layout[vreg] == width_bits) begin
        layout[vreg] = width_bits;
        return;
      end
      for (int b = 0; b < REGISTER_BYTES; b++) begin
        value = get_byte(vreg, b, is_known);
        byte_place(b, width_bits, lane, word, offset);
        moved[lane][word][8*offset +: 8] = value;
        moved_known[lane][word][offset]  = is_known;
      end
      data[vreg]   = moved;
      known[vreg]  = moved_known;
      layout[vreg] = width_bits;
    endfunction

    function void write_word(int vreg, int lane, int word, bit [63:0] value);
      data[vreg][lane][word]  = value;
      known[vreg][lane][word] = 8'hff;
    endfunction

    function void forget_word(int vreg, int lane, int word);
      known[vreg][lane][word] = 8'h00;
    endfunction

    function void forget_register(int vreg);
      for (int l = 0; l < LANE_COUNT; l++)
        for (int w = 0; w < WORD_COUNT; w++) known[vreg][l][w] = 8'h00;
      layout[vreg] = 0;
    endfunction

    function bit register_known(int vreg);
      for (int l = 0; l < LANE_COUNT; l++)
        for (int w = 0; w < WORD_COUNT; w++)
          if (known[vreg][l][w] != 8'hff) return 0;
      return 1;
    endfunction

    // Element of a register at element width eew_bits, zero-extended, from its RVV bytes
    function bit [63:0] element(int vreg, int index, int eew_bits, output bit is_known);
      bit [63:0] value = '0;
      bit        byte_known;
      is_known = 1'b1;
      for (int j = 0; j < eew_bits / 8; j++) begin
        value[8*j +: 8] = get_byte(vreg, index * eew_bits / 8 + j, byte_known);
        is_known = is_known && byte_known;
      end
      return value;
    endfunction

    // Index element i of a gather's index group
    function bit [63:0] index_element(int vs1, int index, int sew_code, bit ei16, output bit is_known);
      if (ei16) begin
        return element(vs1 + index / 1024, index % 1024, 16, is_known);
      end
      return element(vs1, index, sew_bits(sew_code), is_known);
    endfunction

    // vrgather.vv and vrgatherei16.vv, unmasked, applied to vd
    function void gather(int vd, int vs1, int vs2, int sew_code, int vl, bit vta, bit ei16);
      int        sew      = sew_bits(sew_code);
      int        per_word = 64 / sew;
      int        limit    = vlmax(sew_code);
      bit [63:0] result [LANE_COUNT][WORD_COUNT];
      bit [7:0]  valid  [LANE_COUNT][WORD_COUNT];
      bit [63:0] index;
      bit [63:0] value;
      bit        index_known;
      bit        value_known;

      // vd keeps its bytes outside the body and leaves laid out at SEW
      relayout(vd, sew);
      for (int l = 0; l < LANE_COUNT; l++)
        for (int w = 0; w < WORD_COUNT; w++) begin
          result[l][w] = data[vd][l][w];
          valid[l][w]  = known[vd][l][w];
        end

      // Body elements
      for (int i = 0; i < vl; i++) begin
        int lane   = i % LANE_COUNT;
        int slot   = i / LANE_COUNT;
        int word   = slot / per_word;
        int offset = (slot % per_word) * sew / 8;
        bit [7:0]  mask = byte_mask(offset, sew / 8);
        bit [63:0] bits = expand_mask(mask);
        index = index_element(vs1, i, sew_code, ei16, index_known);
        if (index >= 64'(limit)) begin
          value       = '0;
          value_known = 1;
        end else begin
          value = element(vs2, int'(index), sew, value_known);
        end
        value_known = value_known && index_known;
        result[lane][word] = (result[lane][word] & ~bits) | ((value << (8 * offset)) & bits);
        valid[lane][word]  = value_known ? (valid[lane][word] | mask) : (valid[lane][word] & ~mask);
      end

      // Tail bytes of the last partial word
      for (int l = 0; l < LANE_COUNT; l++) begin
        int count = lane_element_count(vl, l);
        if (count > 0 && count % per_word != 0 && vta) begin
          int word  = (count - 1) / per_word;
          int first = (count % per_word) * sew / 8;
          bit [7:0] mask = byte_mask(first, 8 - first);
          result[l][word] = result[l][word] | expand_mask(mask);
          valid[l][word]  = valid[l][word] | mask;
        end
      end

      for (int l = 0; l < LANE_COUNT; l++)
        for (int w = 0; w < WORD_COUNT; w++) begin
          data[vd][l][w]  = result[l][w];
          known[vd][l][w] = valid[l][w];
        end
    endfunction

    // Abandoned gather: every word that it may have written is unknown
    function void forget_gather(int vd, int sew_code, int vl);
      for (int l = 0; l < LANE_COUNT; l++)
        for (int w = 0; w < lane_written_words(vl, l, sew_code); w++) forget_word(vd, l, w);
    endfunction
  endclass

  // ==========================================================================
  // Register ring
  // ==========================================================================

  function automatic bit [15:0] node_id(int node_number);
    return (node_number == TOP_NODE) ? 16'h000c : 16'(node_number);
  endfunction

  // Core-domain counters. A partition counts with the enable that it sampled when it took its last
  // command, and the top counts a completion with the enable that it sampled at its last acceptance.
  class vxb_counter_model;
    int unsigned value   [NODE_COUNT][COUNTER_COUNT];
    bit          enabled [NODE_COUNT];

    function new();
      clear();
      for (int n = 0; n < NODE_COUNT; n++) enabled[n] = 0;
    endfunction

    function void clear();
      for (int n = 0; n < NODE_COUNT; n++)
        for (int c = 0; c < COUNTER_COUNT; c++) value[n][c] = 0;
    endfunction

    // Every owner lane reads its 256 bytes of vd once, in chunks of the smaller width
    function void count_reshuffle(int old_sew_code, int sew_code);
      int chunk_bytes = sew_bits((old_sew_code < sew_code) ? old_sew_code : sew_code) / 8;
      int reads       = (old_sew_code == sew_code) ? 0 : 256 / chunk_bytes;
      for (int pair = 0; pair < 4; pair++) begin
        if (enabled[pair]) begin
          value[pair][0] += reads;
          value[pair][2] += reads;
        end
      end
    endfunction

    function bit [15:0] read(int node_number, int counter);
      return 16'(value[node_number][counter]);
    endfunction

    // Source reads granted, per owner lane
    function void count_gather(vxb_register_model registers, int vs1, int sew_code, int vl,
                               bit ei16, bit error);
      bit [63:0] index;
      bit        index_known;
      int        reads [LANE_COUNT];
      for (int l = 0; l < LANE_COUNT; l++) reads[l] = 0;
      if (!error) begin
        for (int i = 0; i < vl; i++) begin
          index = registers.index_element(vs1, i, sew_code, ei16, index_known);
          if (index < 64'(vlmax(sew_code))) reads[int'(index) % LANE_COUNT]++;
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (enabled[pair]) begin
          value[pair][0] += reads[2*pair];
          value[pair][2] += reads[2*pair + 1];
        end
      end
    endfunction

    // Every completion counts, reshuffles, errors and vl = 0 included
    function void count_completion(bit sampled, bit error);
      if (!sampled) return;
      value[TOP_NODE][0]++;
      if (error) value[TOP_NODE][3]++;
    endfunction
  endclass

endpackage
