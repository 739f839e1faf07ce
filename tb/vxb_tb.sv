// ============================================================================
// vxb_tb.sv
// Self-checking testbench of the register file top
// ============================================================================

module vxb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vxb_pkg::*;
  import vxb_tests_pkg::*;

  localparam real SETTLE_NS       = 0.01;
  localparam real RING_PERIOD_NS  = 5.0;
  localparam int  WATCHDOG_CYCLES = 300000;

  real      period_ns     = 1.0;
  real      ring_phase_ns = 1.3;
  string    test_name     = "gather";
  int       seed          = 1;
  vxb_tests bench;

  vxb_tb_if ports ();

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  vxb_top dut (
    .clk_core         (ports.clk_core),
    .rst_core_n       (ports.pin_rst_core_n),
    .clk_ring         (ports.clk_ring),
    .rst_ring_n       (ports.pin_rst_ring_n),
    .scan_en          (ports.scan_en),
    .test_mode        (ports.test_mode),
    .scan_in          (ports.scan_in),
    .scan_out         (ports.scan_out),
    .arith_rd_valid   (ports.pin_arith_rd_valid),
    .arith_rd_ready   (ports.arith_rd_ready),
    .arith_rd_addr    (ports.pin_arith_rd_addr),
    .arith_rd_rvalid  (ports.arith_rd_rvalid),
    .arith_rd_rdata   (ports.arith_rd_rdata),
    .arith_wr_valid   (ports.pin_arith_wr_valid),
    .arith_wr_ready   (ports.arith_wr_ready),
    .arith_wr_addr    (ports.pin_arith_wr_addr),
    .arith_wr_wdata   (ports.pin_arith_wr_wdata),
    .lsu_req_valid    (ports.pin_lsu_req_valid),
    .lsu_req_ready    (ports.lsu_req_ready),
    .lsu_req_write    (ports.pin_lsu_req_write),
    .lsu_req_addr     (ports.pin_lsu_req_addr),
    .lsu_req_wdata    (ports.pin_lsu_req_wdata),
    .lsu_rsp_valid    (ports.lsu_rsp_valid),
    .lsu_rsp_rdata    (ports.lsu_rsp_rdata),
    .issue_valid      (ports.pin_issue_valid),
    .issue_ready      (ports.issue_ready),
    .issue_vd         (ports.pin_issue_vd),
    .issue_vs1        (ports.pin_issue_vs1),
    .issue_vs2        (ports.pin_issue_vs2),
    .issue_sew        (ports.pin_issue_sew),
    .issue_vl         (ports.pin_issue_vl),
    .issue_vta        (ports.pin_issue_vta),
    .issue_ei16       (ports.pin_issue_ei16),
    .issue_reshuffle  (ports.pin_issue_reshuffle),
    .issue_old_sew    (ports.pin_issue_old_sew),
    .issue_done_valid (ports.issue_done_valid),
    .issue_done_ready (ports.pin_issue_done_ready),
    .issue_done_error (ports.issue_done_error),
    .ring_in_valid    (ports.pin_ring_in_valid),
    .ring_in_ready    (ports.ring_in_ready),
    .ring_in_write    (ports.pin_ring_in_write),
    .ring_in_addr     (ports.pin_ring_in_addr),
    .ring_in_data     (ports.pin_ring_in_data),
    .ring_out_valid   (ports.ring_out_valid),
    .ring_out_ready   (ports.pin_ring_out_ready),
    .ring_out_write   (ports.ring_out_write),
    .ring_out_addr    (ports.ring_out_addr),
    .ring_out_data    (ports.ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Drivers and monitors, away from the rising edges
  // --------------------------------------------------------------------------

  always @(negedge ports.clk_core) begin
    #(SETTLE_NS);
    if (bench != null) bench.core_step();
  end

  always @(negedge ports.clk_ring) begin
    #(SETTLE_NS);
    if (bench != null) bench.ring_step();
  end

  always @(posedge ports.clk_core) begin
    if (ports.cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired at cycle %0d", ports.cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Clocks and the run
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_phase_ns = 0.4 + 0.37 * (seed % 11);
    $display("run test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    bench = new(ports, test_name, seed);
    fork
      forever #(period_ns / 2.0) ports.clk_core = ~ports.clk_core;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ports.clk_ring = ~ports.clk_ring;
      end
    join_none
    bench.run();
  end

endmodule
