// ============================================================================
// scan_flush_tb.sv
// Shift test of every scan chain of one level
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_FLUSH_TOP
  localparam int CHAINS      = 25;
`else
  localparam int CHAINS      = 5;
`endif
  localparam int CHECKED     = 256;
  localparam int SHOWN       = 10;

  // Both clocks at the 100 MHz shift rate, in phase
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input floats: with scan_en high each flop takes its scan
  // input alone.
`ifdef SCAN_FLUSH_TOP
  vxb_top dut (
    .clk_core   (clk),
    .clk_ring   (clk),
    .rst_core_n (1'b1),
    .rst_ring_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  vxb_lane_pair dut (
    .clk_core   (clk),
    .clk_ring   (clk),
    .rst_core_n (1'b1),
    .rst_ring_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pair_id    (2'b00)
  );
`endif

  int length [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [];
  int checks [CHAINS];
  int misses [CHAINS];

  initial begin
    // Chain lengths from the stitched order
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for scan chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + CHECKED;
    sent = new[cycles];

    // Shift random bits in and compare each chain's output with the bit
    // that entered it exactly its length of edges before. An unknown
    // output counts as a miss.
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      if (edge_count > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int entered;
          entered = edge_count - length[chain];
          if (entered < 0) continue;
          checks[chain]++;
          if (scan_out[chain] !== sent[entered][chain]) begin
            misses[chain]++;
            if (misses[chain] <= SHOWN) begin
              $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], sent[entered][chain]);
            end
          end
        end
      end
      sent[edge_count] = CHAINS'($urandom());
      scan_in = sent[edge_count];
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               checks[chain], misses[chain]);
      if (misses[chain] != 0 || checks[chain] < CHECKED) begin
        $error("scan chain %0d fails", chain);
      end
    end
    $display("SCAN FLUSH DONE");
    $finish;
  end

endmodule
