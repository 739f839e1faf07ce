// ============================================================================
// vxb_word_pending.sv
// Elements read but not yet written, per destination word
// ============================================================================

module vxb_word_pending
  import vxb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Index read of an element, and the bank write of its word
  input  logic                     read,
  input  logic [WORD_W-1:0]        read_word,
  input  logic                     write,
  input  logic [WORD_W-1:0]        write_word,

  output logic [(1<<WORD_W)-1:0]   busy
);

  localparam int WORDS   = 1 << WORD_W;

  // A word holds up to 8 elements, at SEW 8
  localparam int COUNT_W = 4;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [COUNT_W-1:0] count;
    logic               up;
    logic               down;

    assign up   = read && (read_word == WORD_W'(word));
    assign down = write && (write_word == WORD_W'(word));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (up && !down) begin
        count <= count + 1'b1;
      end else if (down && !up) begin
        count <= count - 1'b1;
      end
    end

    assign busy[word] = (count != '0);
  end

endmodule
