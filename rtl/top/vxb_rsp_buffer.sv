// ============================================================================
// vxb_rsp_buffer.sv
// Word assembly buffer of one destination lane
// ============================================================================

module vxb_rsp_buffer
  import vxb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // Winning element, copied across the word
  input  logic                   write,
  input  logic                   write_gen,
  input  logic [WORD_W-1:0]      write_word,
  input  logic [7:0]             write_mask,
  input  logic [DATA_W-1:0]      write_data,

  // Reshuffle collection and drain
  input  logic [SEW_W-1:0]       chunk_sew,
  input  logic                   chunk_gen,
  input  logic                   collecting,
  output logic                   full,
  input  logic                   drain_start,
  input  logic                   word_credit_ready,
  output logic                   drain_read,

  // Accumulated word toward the destination lane
  output logic                   word_valid,
  output logic [XBAR_WORD_W-1:0] word_payload
);

  localparam int RAM_W = 46;

  // --------------------------------------------------------------------------
  // Write under the element's byte mask
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0] bit_mask;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bit_mask[index*8 +: 8] = {8{write_mask[index]}};
    end
  end

  // --------------------------------------------------------------------------
  // Buffer macros
  // --------------------------------------------------------------------------

  logic                read;
  logic [WORD_W-1:0]   read_word;
  logic [RAM_W-1:0]    low_rdata;
  logic [RAM_W-1:0]    high_rdata;

  // Bits 63:46 sit in the low bits of the second macro; its upper bits are
  // never written.
  vxb_rsp_ram u_low_ram (
    .clk        (clk),
    .write      (write),
    .write_addr (write_word),
    .wdata      (write_data[RAM_W-1:0]),
    .wmask      (bit_mask[RAM_W-1:0]),
    .read       (read),
    .read_addr  (read_word),
    .rdata      (low_rdata)
  );

  vxb_rsp_ram u_high_ram (
    .clk        (clk),
    .write      (write),
    .write_addr (write_word),
    .wdata      ({(2*RAM_W-DATA_W)'(0), write_data[DATA_W-1:RAM_W]}),
    .wmask      ({(2*RAM_W-DATA_W)'(0), bit_mask[DATA_W-1:RAM_W]}),
    .read       (read),
    .read_addr  (read_word),
    .rdata      (high_rdata)
  );

  // --------------------------------------------------------------------------
  // Reshuffle count and drain
  // --------------------------------------------------------------------------

  // Each lane receives exactly 256 bytes, so the buffer is full after
  // 256 >> chunk_sew writes, and every entry has been written whole.
  logic [8:0]        chunk_count;
  logic              draining;
  logic [WORD_W-1:0] drain_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_count <= '0;
    end else if (!collecting) begin
      chunk_count <= '0;
    end else if (write) begin
      chunk_count <= chunk_count + 1'b1;
    end
  end

  always_comb begin
    case (chunk_sew)
      2'd0:    full = chunk_count[8];
      2'd1:    full = chunk_count[7];
      2'd2:    full = chunk_count[6];
      default: full = chunk_count[5];
    endcase
  end

  // Entries are read in order, one per word credit
  assign drain_read = draining && word_credit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      drain_word <= '0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
      end else if (drain_read && (drain_word == '1)) begin
        draining <= 1'b0;
      end
      if (drain_read) begin
        drain_word <= drain_word + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read in the next cycle
  // --------------------------------------------------------------------------

  logic              fetched;
  logic              read_gen;
  logic              fetched_gen;
  logic [WORD_W-1:0] fetched_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read    <= 1'b0;
      fetched <= 1'b0;
    end else begin
      read    <= (write && !collecting) || drain_read;
      fetched <= read;
    end
  end

  // write_word is 0 without a write, and no chunk is written while the
  // entries drain, so the drain's word is ORed in behind the late winner.
  always_ff @(posedge clk) begin
    read_word    <= write_word | (drain_read ? drain_word : '0);
    read_gen     <= write_gen | (drain_read && chunk_gen);
    fetched_word <= read_word;
    fetched_gen  <= read_gen;
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  logic       word_clk;
  logic       valid_q;
  xbar_word_t word_q;

  vxb_clock_gate u_gate (
    .clk         (clk),
    .enable      (fetched),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fetched;
    end
  end

  always_ff @(posedge word_clk) begin
    word_q.gen  <= fetched_gen;
    word_q.word <= fetched_word;
    word_q.data <= {high_rdata[DATA_W-RAM_W-1:0], low_rdata};
  end

  assign word_valid   = valid_q && port_rst_n;
  assign word_payload = word_q;

endmodule
