// ============================================================================
// xcheck_tb.sv
// Unknown control outputs of a final netlist
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_RING_CYCLES  = 20;
  localparam int SETTLE_RING_CYCLES = 4;
  localparam int RUN_RING_CYCLES    = 40;
  localparam int SHOWN              = 5;

  // Clocks, the ring's edges off the core's
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // Static and idle inputs
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en    = 1'b0;
  logic test_mode  = 1'b0;

  logic        ring_in_valid  = 1'b0;
  logic        ring_in_write  = 1'b0;
  logic [7:0]  ring_in_addr   = '0;
  logic [15:0] ring_in_data   = '0;
  logic        ring_out_ready = 1'b1;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire  [7:0]  ring_out_addr;
  wire  [15:0] ring_out_data;

`ifdef XCHECK_TOP
  localparam int LANES  = 8;
  localparam int CHAINS = 25;
`else
  localparam int LANES  = 2;
  localparam int CHAINS = 5;
`endif

  logic [CHAINS-1:0]      scan_in = '0;
  wire  [CHAINS-1:0]      scan_out;

  logic [3*LANES-1:0]     arith_rd_valid = '0;
  logic [30*LANES-1:0]    arith_rd_addr  = '0;
  wire  [3*LANES-1:0]     arith_rd_ready;
  wire  [3*LANES-1:0]     arith_rd_rvalid;
  wire  [192*LANES-1:0]   arith_rd_rdata;
  logic [LANES-1:0]       arith_wr_valid = '0;
  logic [10*LANES-1:0]    arith_wr_addr  = '0;
  logic [64*LANES-1:0]    arith_wr_wdata = '0;
  wire  [LANES-1:0]       arith_wr_ready;

  logic [LANES-1:0]       lsu_req_valid = '0;
  logic [LANES-1:0]       lsu_req_write = '0;
  logic [10*LANES-1:0]    lsu_req_addr  = '0;
  logic [64*LANES-1:0]    lsu_req_wdata = '0;
  wire  [LANES-1:0]       lsu_req_ready;
  wire  [LANES-1:0]       lsu_rsp_valid;
  wire  [64*LANES-1:0]    lsu_rsp_rdata;

`ifdef XCHECK_TOP
  // Gather and reshuffle issue
  logic        issue_valid      = 1'b0;
  logic [4:0]  issue_vd         = '0;
  logic [4:0]  issue_vs1        = '0;
  logic [4:0]  issue_vs2        = '0;
  logic [1:0]  issue_sew        = '0;
  logic [11:0] issue_vl         = '0;
  logic        issue_ei16       = 1'b0;
  logic        issue_vta        = 1'b0;
  logic        issue_reshuffle  = 1'b0;
  logic [1:0]  issue_old_sew    = '0;
  logic        issue_done_ready = 1'b1;
  wire         issue_ready;
  wire         issue_done_valid;
  wire         issue_done_error;

  vxb_top dut (.*);
`else
  // Sequencer and crossbar ports of the partition, idle
  logic [1:0]   pair_id             = 2'b00;
  logic         seq_cmd_valid       = 1'b0;
  logic [4:0]   seq_cmd_vd          = '0;
  logic [4:0]   seq_cmd_vs1         = '0;
  logic [4:0]   seq_cmd_vs2         = '0;
  logic [1:0]   seq_cmd_sew         = '0;
  logic [11:0]  seq_cmd_vl          = '0;
  logic         seq_cmd_ei16        = 1'b0;
  logic         seq_cmd_vta         = 1'b0;
  logic         seq_cmd_reshuffle   = 1'b0;
  logic [1:0]   seq_cmd_old_sew     = '0;
  logic         seq_top_alive       = 1'b0;
  wire          seq_cmd_ready;
  wire  [1:0]   seq_done;
  wire          seq_pair_alive;
  wire          ring_alive;

  logic [1:0]   xbar_req_in_valid   = '0;
  logic [49:0]  xbar_req_in_payload = '0;
  logic [1:0]   xbar_req_out_credit = '0;
  logic [1:0]   xbar_rsp_out_credit = '0;
  logic [1:0]   xbar_word_in_valid  = '0;
  logic [139:0] xbar_word_in_payload = '0;
  wire  [1:0]   xbar_req_in_credit;
  wire  [1:0]   xbar_req_out_valid;
  wire  [49:0]  xbar_req_out_payload;
  wire  [1:0]   xbar_rsp_out_valid;
  wire  [151:0] xbar_rsp_out_payload;
  wire  [1:0]   xbar_word_in_credit;

  vxb_lane_pair dut (.*);

  // The top reports alive at R3 of its own core reset, as after a joint
  // release.
  logic [2:0] top_release = '0;
  always @(posedge clk_core) begin
    top_release   <= {top_release[1:0], rst_core_n};
    seq_top_alive <= top_release[1] & rst_core_n;
  end
`endif

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------
  bit in_reset;
  int bad_cycles [string];
  int checked_cycles;

  task automatic check_port(string name, logic [63:0] value, int width);
    string bits;
    string state;
    bit    quiet_in_reset;
    bits = $sformatf("%b", value);
    bits = bits.substr(64 - width, 63);
    quiet_in_reset = name.substr(name.len() - 5, name.len() - 1) == "valid" ||
                     name.substr(name.len() - 6, name.len() - 1) == "_ready";
    state = "";
    if ($isunknown(value)) state = "unknown";
    else if (in_reset && quiet_in_reset && value != 0) state = "high in reset";
    if (state == "") return;
    if (!bad_cycles.exists(name)) bad_cycles[name] = 0;
    bad_cycles[name]++;
    if (bad_cycles[name] <= SHOWN) begin
      $display("xcheck: %s = %s %s at %0.1f ns", name, bits, state, $realtime);
    end
  endtask

  // ring_out_write is a field of the packet, and the ring's queues do not
  // reset their data, so it is checked only while ring_out_valid is high.
  task automatic check_all();
    check_port("arith_rd_ready", 64'(arith_rd_ready), 3 * LANES);
    check_port("arith_rd_rvalid", 64'(arith_rd_rvalid), 3 * LANES);
    check_port("arith_wr_ready", 64'(arith_wr_ready), LANES);
    check_port("lsu_req_ready", 64'(lsu_req_ready), LANES);
    check_port("lsu_rsp_valid", 64'(lsu_rsp_valid), LANES);
    check_port("ring_in_ready", 64'(ring_in_ready), 1);
    check_port("ring_out_valid", 64'(ring_out_valid), 1);
    if (ring_out_valid === 1'b1) check_port("ring_out_write", 64'(ring_out_write), 1);
`ifdef XCHECK_TOP
    check_port("issue_ready", 64'(issue_ready), 1);
    check_port("issue_done_valid", 64'(issue_done_valid), 1);
    check_port("issue_done_error", 64'(issue_done_error), 1);
`else
    check_port("seq_cmd_ready", 64'(seq_cmd_ready), 1);
    check_port("seq_done", 64'(seq_done), 2);
    check_port("seq_pair_alive", 64'(seq_pair_alive), 1);
    check_port("ring_alive", 64'(ring_alive), 1);
    check_port("xbar_req_in_credit", 64'(xbar_req_in_credit), 2);
    check_port("xbar_req_out_valid", 64'(xbar_req_out_valid), 2);
    check_port("xbar_rsp_out_valid", 64'(xbar_rsp_out_valid), 2);
    check_port("xbar_word_in_credit", 64'(xbar_word_in_credit), 2);
`endif
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Checks start SETTLE_RING_CYCLES into the reset, by which both domains
  // have taken several edges of their synchronized reset, and run on every
  // falling core edge to the end.
  initial begin
    in_reset = 1'b1;
    fork
      begin
        repeat (SETTLE_RING_CYCLES) @(posedge clk_ring);
        forever begin
          @(negedge clk_core);
          check_all();
          checked_cycles++;
        end
      end
      begin
        repeat (RESET_RING_CYCLES) @(posedge clk_ring);
        @(negedge clk_core);
        in_reset   = 1'b0;
        #0.2;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (RUN_RING_CYCLES) @(posedge clk_ring);
      end
    join_any
    disable fork;

    // Readies out of reset show that the release was taken
    if (arith_rd_ready !== '1 || arith_wr_ready !== '1 || lsu_req_ready !== '1) begin
      $display("xcheck: port readies did not rise after the reset (arith_rd_ready %b, lsu_req_ready %b)",
               arith_rd_ready, lsu_req_ready);
      bad_cycles["release"] = 1;
    end

    // Verdict
    foreach (bad_cycles[name]) begin
      $display("xcheck: %s failed in %0d of %0d cycles", name, bad_cycles[name], checked_cycles);
    end
    if (bad_cycles.num() != 0 || checked_cycles < 100) begin
      $error("XCHECK FAIL: %0d ports", bad_cycles.num());
    end else begin
      $display("XCHECK PASS: every control output known in %0d cycles", checked_cycles);
    end
    $finish;
  end

endmodule
