// ============================================================================
// vxb_rr_arbiter.sv
// Round-robin arbiter with one-hot grant
// ============================================================================

module vxb_rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // Bit i of the priority mask is set while requester i comes after the
  // last winner. The masked and the plain search run side by side.
  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  assign masked = request & priority_mask;

  assign masked_below[0]  = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar index = 1; index < N; index++) begin : g_below
    assign masked_below[index]  = |masked[index-1:0];
    assign request_below[index] = |request[index-1:0];
  end

  assign masked_first  = masked & ~masked_below;
  assign request_first = request & ~request_below;
  assign grant         = (masked != '0) ? masked_first : request_first;

  // --------------------------------------------------------------------------
  // Priority update
  // --------------------------------------------------------------------------

  // The requesters below the winner are those below the first bit of the
  // vector that won, which are known as early as the grant. Nothing is
  // below requester 0, so its mask bit is the constant 0.
  assign priority_mask[0] = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask[N-1:1] <= '0;
    end else if (request != '0) begin
      priority_mask[N-1:1] <= (masked != '0) ? masked_below[N-1:1] : request_below[N-1:1];
    end
  end

endmodule
