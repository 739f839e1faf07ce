// ============================================================================
// vxb_credit_counter.sv
// Credits held for a remote receiver buffer
// ============================================================================

module vxb_credit_counter #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_in,
  input  logic take,
  output logic available
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_with_return;

  assign count_with_return = count + WIDTH'(credit_in);

  // Take arrives late from the arbiter, so both outcomes of the flag are
  // formed ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      available <= 1'b0;
    end else begin
      count     <= count_with_return - WIDTH'(take);
      available <= take ? (count_with_return > WIDTH'(1)) : (count_with_return != '0);
    end
  end

endmodule
