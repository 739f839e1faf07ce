// ============================================================================
// vxb_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module vxb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_port_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // Test mode hands the reset pin straight to the logic, so that scan
  // patterns control it.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  // Port gates take a copy one edge behind the logic's reset on a light net.
  // No register behind a port leaves its reset value before that edge, so the
  // gate opens together with the first register that can assert.
  assign rst_port_n = test_mode ? rst_in_n : stage3;

endmodule
