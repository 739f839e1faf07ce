// ============================================================================
// vxb_bank_grant.sv
// Per-bank priority and macro pin drive of one lane
// ============================================================================

module vxb_bank_grant
  import vxb_pkg::*;
(
  // Arithmetic write and reads, on distinct banks
  input  logic [NUM_BANKS-1:0]                  arith_bank,
  input  logic [NUM_BANKS-1:0]                  write_bank,
  input  logic [ROW_W-1:0]                      write_row,
  input  logic [DATA_W-1:0]                     write_data,
  input  logic [READ_PORTS-1:0][NUM_BANKS-1:0]  read_bank,
  input  logic [READ_PORTS-1:0][ROW_W-1:0]      read_row,

  // Load-store head
  input  logic [NUM_BANKS-1:0]                  lsu_bank,
  input  logic                                  lsu_write,
  input  logic [ROW_W-1:0]                      lsu_row,
  input  logic [DATA_W-1:0]                     lsu_data,
  output logic                                  lsu_grant,

  // Destination word write
  input  logic [NUM_BANKS-1:0]                  dest_bank,
  input  logic [ROW_W-1:0]                      dest_row,
  input  logic [DATA_W-1:0]                     dest_data,
  output logic                                  dest_grant,

  // Index and tail reads
  input  logic [NUM_BANKS-1:0]                  index_bank,
  input  logic [NUM_BANKS-1:0]                  index_bank_held,
  input  logic [ROW_W-1:0]                      index_row,
  output logic                                  index_grant,
  output logic [NUM_BANKS-1:0]                  index_blocked,

  // Request queue
  output logic [NUM_BANKS-1:0]                  queue_taken,
  input  logic [NUM_BANKS-1:0]                  queue_bank,
  input  logic [ROW_W-1:0]                      queue_row,

  // Macro pins
  output logic [NUM_BANKS-1:0]                  bank_enable,
  output logic [NUM_BANKS-1:0]                  bank_write,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]       bank_row,
  output logic [NUM_BANKS-1:0][DATA_W-1:0]      bank_wdata
);

  // --------------------------------------------------------------------------
  // Priority per bank
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0] lsu_take;
  logic [NUM_BANKS-1:0] dest_blocked;
  logic [NUM_BANKS-1:0] dest_take;
  logic [NUM_BANKS-1:0] index_take;
  logic [NUM_BANKS-1:0] higher_bank;

  assign lsu_take      = lsu_bank & ~arith_bank;
  assign dest_blocked  = arith_bank | lsu_bank;
  assign dest_take     = dest_bank & ~dest_blocked;
  assign index_blocked = dest_blocked | dest_bank;
  assign index_take    = index_bank & ~index_blocked;
  assign higher_bank   = index_blocked | index_bank;

  assign lsu_grant   = |lsu_take;
  assign dest_grant  = |dest_take;
  assign index_grant = |index_take;

  // The queue sees the registered index request only. In the first cycle of
  // a gather the index unit may present a read that is decoded from the
  // command there, and the queue is held off for that cycle instead.
  assign queue_taken = dest_blocked | dest_bank | index_bank_held;

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  // Every select below is one-hot per bank, so the pins are plain AND-OR
  // trees. The queue's row enters at the last gate behind a mask that is
  // known early: a row pin may carry the queue's row while its bank is idle.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_enable[bank] = higher_bank[bank] || queue_bank[bank];
      bank_write[bank]  = write_bank[bank] || (lsu_take[bank] && lsu_write) || dest_take[bank];

      bank_row[bank] = write_bank[bank] ? write_row : '0;
      for (int port = 0; port < READ_PORTS; port++) begin
        bank_row[bank] = bank_row[bank] | (read_bank[port][bank] ? read_row[port] : '0);
      end
      bank_row[bank] = bank_row[bank] | (lsu_take[bank] ? lsu_row : '0);
      bank_row[bank] = bank_row[bank] | (dest_take[bank] ? dest_row : '0);
      bank_row[bank] = bank_row[bank] | (index_take[bank] ? index_row : '0);
      bank_row[bank] = bank_row[bank] | (higher_bank[bank] ? '0 : queue_row);

      bank_wdata[bank] = write_bank[bank] ? write_data : '0;
      bank_wdata[bank] = bank_wdata[bank] | (lsu_take[bank] ? lsu_data : '0);
      bank_wdata[bank] = bank_wdata[bank] | (dest_take[bank] ? dest_data : '0);
    end
  end

endmodule
