// ============================================================================
// vxb_credit_source.sv
// Credit pulses of one credited receiver buffer
// ============================================================================

module vxb_credit_source #(
  parameter int CREDITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_alive,
  input  logic freed,
  output logic credit
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic               started;
  logic [COUNT_W-1:0] owed;
  logic               owed_any;

  assign owed_any = (owed != '0);

  // Initial credits go out one per cycle. A freed entry is returned at once
  // and, while initial credits are still owed, in place of one of them, so
  // that the count owed never grows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      owed    <= '0;
      credit  <= 1'b0;
    end else begin
      credit <= owed_any || freed;
      if (!started && peer_alive) begin
        started <= 1'b1;
        owed    <= COUNT_W'(CREDITS);
      end else if (owed_any && !freed) begin
        owed <= owed - 1'b1;
      end
    end
  end

endmodule
