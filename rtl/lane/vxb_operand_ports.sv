// ============================================================================
// vxb_operand_ports.sv
// Arithmetic and load-store ports of one lane
// ============================================================================

module vxb_operand_ports
  import vxb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Arithmetic reads
  input  logic [READ_PORTS-1:0]                 rd_valid,
  output logic [READ_PORTS-1:0]                 rd_ready,
  input  logic [READ_PORTS-1:0][ADDR_W-1:0]     rd_addr,
  output logic [READ_PORTS-1:0]                 rd_rvalid,
  output logic [READ_PORTS-1:0][DATA_W-1:0]     rd_rdata,

  // Arithmetic write
  input  logic                                  wr_valid,
  output logic                                  wr_ready,
  input  logic [ADDR_W-1:0]                     wr_addr,
  input  logic [DATA_W-1:0]                     wr_wdata,

  // Load-store unit
  input  logic                                  lsu_req_valid,
  output logic                                  lsu_req_ready,
  input  logic                                  lsu_req_write,
  input  logic [ADDR_W-1:0]                     lsu_req_addr,
  input  logic [DATA_W-1:0]                     lsu_req_wdata,
  output logic                                  lsu_rsp_valid,
  output logic [DATA_W-1:0]                     lsu_rsp_rdata,

  // Bank requests
  output logic [NUM_BANKS-1:0]                  arith_bank,
  output logic [NUM_BANKS-1:0]                  write_bank,
  output logic [ROW_W-1:0]                      write_row,
  output logic [DATA_W-1:0]                     write_data,
  output logic [READ_PORTS-1:0][NUM_BANKS-1:0]  read_bank,
  output logic [READ_PORTS-1:0][ROW_W-1:0]      read_row,
  output logic [NUM_BANKS-1:0]                  lsu_bank,
  output logic                                  lsu_write,
  output logic [ROW_W-1:0]                      lsu_row,
  output logic [DATA_W-1:0]                     lsu_data,
  input  logic                                  lsu_grant,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]      bank_rdata
);

  // Word w of register r sits in bank (w + r) mod 4
  function automatic logic [NUM_BANKS-1:0] bank_select(input logic [ADDR_W-1:0] addr);
    logic [BANK_W-1:0] bank;
    bank        = addr[WORD_W +: BANK_W] + addr[BANK_W-1:0];
    bank_select = NUM_BANKS'(1) << bank;
  endfunction

  function automatic logic [ROW_W-1:0] row_select(input logic [ADDR_W-1:0] addr);
    row_select = {addr[ADDR_W-1:WORD_W], addr[WORD_W-1:BANK_W]};
  endfunction

  function automatic logic [DATA_W-1:0] read_select(input logic [NUM_BANKS-1:0] bank,
                                                    input logic [NUM_BANKS-1:0][DATA_W-1:0] rdata);
    read_select = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      read_select = read_select | (bank[index] ? rdata[index] : '0);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic reads
  // --------------------------------------------------------------------------

  // The ready registers stay separate per port, so that a port can later be
  // stalled alone.
  logic [READ_PORTS-1:0][NUM_BANKS-1:0] read_access;

  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    logic                 accept;
    logic                 data_clk;
    logic [DATA_W-1:0]    data;

    assign accept = rd_valid[port] && rd_ready[port];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_ready[port]    <= 1'b0;
        read_bank[port]   <= '0;
        read_access[port] <= '0;
        rd_rvalid[port]   <= 1'b0;
      end else begin
        rd_ready[port]    <= 1'b1;
        read_bank[port]   <= accept ? bank_select(rd_addr[port]) : '0;
        read_access[port] <= read_bank[port];
        rd_rvalid[port]   <= |read_access[port];
      end
    end

    always_ff @(posedge clk) begin
      read_row[port] <= row_select(rd_addr[port]);
    end

    vxb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (|read_access[port]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= read_select(read_access[port], bank_rdata);
    end

    assign rd_rdata[port] = data;
  end

  // --------------------------------------------------------------------------
  // Arithmetic write
  // --------------------------------------------------------------------------

  logic wr_accept;
  logic wr_clk;

  assign wr_accept = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready   <= 1'b0;
      write_bank <= '0;
    end else begin
      wr_ready   <= 1'b1;
      write_bank <= wr_accept ? bank_select(wr_addr) : '0;
    end
  end

  vxb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_accept),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    write_row  <= row_select(wr_addr);
    write_data <= wr_wdata;
  end

  // --------------------------------------------------------------------------
  // Arithmetic bank use
  // --------------------------------------------------------------------------

  // The banks taken by the arithmetic accesses of the next cycle are also
  // kept as one vector, so that the bank grant loop starts from a register.
  logic [NUM_BANKS-1:0] arith_bank_next;

  always_comb begin
    arith_bank_next = wr_accept ? bank_select(wr_addr) : '0;
    for (int port = 0; port < READ_PORTS; port++) begin
      if (rd_valid[port] && rd_ready[port]) begin
        arith_bank_next = arith_bank_next | bank_select(rd_addr[port]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arith_bank <= '0;
    end else begin
      arith_bank <= arith_bank_next;
    end
  end

  // --------------------------------------------------------------------------
  // Load-store buffer
  // --------------------------------------------------------------------------

  localparam int LSU_ENTRY_W = 1 + NUM_BANKS + ROW_W + DATA_W;

  logic                 lsu_head_valid;
  logic [NUM_BANKS-1:0] lsu_head_bank;

  vxb_fifo #(
    .WIDTH (LSU_ENTRY_W),
    .DEPTH (2)
  ) u_lsu_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lsu_req_valid),
    .in_ready  (lsu_req_ready),
    .in_data   ({lsu_req_write, bank_select(lsu_req_addr), row_select(lsu_req_addr), lsu_req_wdata}),
    .out_valid (lsu_head_valid),
    .out_ready (lsu_grant),
    .out_data  ({lsu_write, lsu_head_bank, lsu_row, lsu_data}),
    .count     ()
  );

  assign lsu_bank = lsu_head_valid ? lsu_head_bank : '0;

  // --------------------------------------------------------------------------
  // Load-store response
  // --------------------------------------------------------------------------

  logic                 lsu_access;
  logic                 lsu_access_write;
  logic [NUM_BANKS-1:0] lsu_access_bank;
  logic                 lsu_rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_access    <= 1'b0;
      lsu_rsp_valid <= 1'b0;
    end else begin
      lsu_access    <= lsu_grant;
      lsu_rsp_valid <= lsu_access;
    end
  end

  always_ff @(posedge clk) begin
    lsu_access_write <= lsu_write;
    lsu_access_bank  <= lsu_bank;
  end

  vxb_clock_gate u_lsu_rsp_gate (
    .clk         (clk),
    .enable      (lsu_access),
    .test_enable (scan_en),
    .gated_clk   (lsu_rsp_clk)
  );

  always_ff @(posedge lsu_rsp_clk) begin
    lsu_rsp_rdata <= lsu_access_write ? '0 : read_select(lsu_access_bank, bank_rdata);
  end

endmodule
