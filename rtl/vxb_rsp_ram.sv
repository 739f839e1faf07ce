// ============================================================================
// vxb_rsp_ram.sv
// Wrapper of one 32x46 response buffer macro
// ============================================================================

module vxb_rsp_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [4:0]  write_addr,
  input  logic [45:0] wdata,
  input  logic [45:0] wmask,
  input  logic        read,
  input  logic [4:0]  read_addr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_ram (
    .rdata_out (rdata),
    .raddr_in  (read_addr),
    .ren_in    (read),
    .wdata_in  (wdata),
    .waddr_in  (write_addr),
    .wen_in    (write),
    .wmask_in  (wmask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
