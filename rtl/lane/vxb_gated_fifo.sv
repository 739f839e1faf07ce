// ============================================================================
// vxb_gated_fifo.sv
// Credited register FIFO with clock-gated entries
// ============================================================================

// No full flag: the writer holds a credit for every push.
module vxb_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;

  assign out_valid = (count != '0);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      read_ptr  <= '0;
      write_ptr <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    vxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entries[index] = stored;
  end

  // Read by compare, so that a pointer value past DEPTH-1 reads zero
  always_comb begin
    out_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_ptr == PTR_W'(index)) begin
        out_data = out_data | entries[index];
      end
    end
  end

endmodule
