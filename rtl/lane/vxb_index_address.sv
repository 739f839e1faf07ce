// ============================================================================
// vxb_index_address.sv
// Bank and row of one index word
// ============================================================================

module vxb_index_address
  import vxb_pkg::*;
(
  input  logic [WORD_W:0]        word_count,
  input  logic [REG_W-1:0]       vs1,
  input  logic [REG_W-1:0]       vs1_next,
  output logic [NUM_BANKS-1:0]   bank,
  output logic [ROW_W-1:0]       row
);

  // Words past 31 lie in the second register of an ei16 group at SEW 8
  logic [REG_W-1:0]       register;
  logic [BANK_W-1:0]      bank_number;

  assign register    = word_count[WORD_W] ? vs1_next : vs1;
  assign bank_number = word_count[BANK_W-1:0] + register[BANK_W-1:0];
  assign bank        = NUM_BANKS'(1) << bank_number;
  assign row         = {register, word_count[WORD_W-1:BANK_W]};

endmodule
