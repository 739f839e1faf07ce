// ============================================================================
// vxb_reset_skew_tb.sv
// Testbench wrapper that releases one level's core reset late
// ============================================================================

module vxb_reset_skew_tb;
  timeunit 1ns;
  timeprecision 1ps;

  vxb_tb bench ();

  initial bench.ports.skew_present = 1'b1;

  // The first stage of the level's synchronizer is held low from the rise of the reset pin, so
  // that its logic leaves reset late_edges edges after the other levels. It is forced high between
  // edges and released after the next edge, when the flop holds 1 by itself, so that the release
  // falls on the same edge whether the simulator keeps a released value or not.
`define HOLD_FIRST_STAGE(STAGE) \
  begin \
    force STAGE = 1'b0; \
    repeat (bench.ports.late_edges + 1) @(posedge bench.ports.clk_core); \
    @(negedge bench.ports.clk_core); \
    force STAGE = 1'b1; \
    @(posedge bench.ports.clk_core); \
    @(negedge bench.ports.clk_core); \
    release STAGE; \
  end

  always @(posedge bench.ports.pin_rst_core_n) begin
    if (bench.ports.late_edges > 0) begin
      case (bench.ports.late_level)
        0:       `HOLD_FIRST_STAGE(bench.dut.u_pair0.u_core_reset.stage1)
        1:       `HOLD_FIRST_STAGE(bench.dut.u_pair1.u_core_reset.stage1)
        2:       `HOLD_FIRST_STAGE(bench.dut.u_pair2.u_core_reset.stage1)
        3:       `HOLD_FIRST_STAGE(bench.dut.u_pair3.u_core_reset.stage1)
        4:       `HOLD_FIRST_STAGE(bench.dut.u_core_reset_sync.stage1)
        default: ;
      endcase
    end
  end

`undef HOLD_FIRST_STAGE

endmodule
