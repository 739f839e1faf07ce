// ============================================================================
// vxb_top_counters.sv
// Gather and arbitration event counters
// ============================================================================

module vxb_top_counters
  import vxb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 count_active,
  input  logic                 completion,
  input  logic                 completion_error,
  input  logic [NUM_LANES-1:0] request_loss,
  input  logic [NUM_LANES-1:0] response_loss,
  output logic [4*16-1:0]      counters
);

  localparam int LOSS_W = $clog2(NUM_LANES + 1);

  logic [15:0]          gathers;
  logic [15:0]          request_losses;
  logic [15:0]          response_losses;
  logic [15:0]          errors;
  logic [NUM_LANES-1:0] request_loss_q;
  logic [NUM_LANES-1:0] response_loss_q;
  logic [LOSS_W-1:0]    request_loss_count;
  logic [LOSS_W-1:0]    response_loss_count;

  // --------------------------------------------------------------------------
  // Loss sums
  // --------------------------------------------------------------------------

  // The loss vectors are registered first, because they come from the end
  // of the arbiters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_loss_q  <= '0;
      response_loss_q <= '0;
    end else begin
      request_loss_q  <= request_loss;
      response_loss_q <= response_loss;
    end
  end

  always_comb begin
    request_loss_count  = '0;
    response_loss_count = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      request_loss_count  = request_loss_count + LOSS_W'(request_loss_q[lane]);
      response_loss_count = response_loss_count + LOSS_W'(response_loss_q[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gathers         <= '0;
      request_losses  <= '0;
      response_losses <= '0;
      errors          <= '0;
    end else if (count_active) begin
      gathers         <= gathers + 16'(completion);
      request_losses  <= request_losses + 16'(request_loss_count);
      response_losses <= response_losses + 16'(response_loss_count);
      errors          <= errors + 16'(completion && completion_error);
    end
  end

  assign counters = {errors, response_losses, request_losses, gathers};

endmodule
