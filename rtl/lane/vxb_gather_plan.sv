// ============================================================================
// vxb_gather_plan.sv
// Element count and tail word of one lane
// ============================================================================

module vxb_gather_plan
  import vxb_pkg::*;
(
  input  logic [LANE_W-1:0]        lane_number,
  input  logic [REG_W-1:0]         vd,
  input  logic [SEW_W-1:0]         sew,
  input  logic [VL_W-1:0]          vl,
  input  logic                     vta,

  output logic                     no_elements,
  output logic                     several_elements,
  output logic [VL_W-LANE_W-1:0]   last_slot,
  output logic [VL_W-LANE_W-1:0]   last_slot_less,
  output logic [WORD_W-1:0]        last_word,
  output logic [DATA_W/8-1:0]      tail_bytes,
  output logic                     tail_first,
  output logic [NUM_BANKS-1:0]     tail_bank,
  output logic [ROW_W-1:0]         tail_row
);

  // --------------------------------------------------------------------------
  // Last element of the lane
  // --------------------------------------------------------------------------

  // Element vl-1-lane is the last one, so its slot is (vl - lane - 1) / 8.
  // The difference is meaningful only when the lane has elements.
  logic [VL_W-1:0]        past_lane;
  logic [VL_W-1:0]        past_next_lane;
  logic [OFFSET_W-1:0]    position_mask;
  logic [OFFSET_W-1:0]    last_position;
  logic                   tail_partial;
  logic [OFFSET_W:0]      tail_start;

  // The two counts that the first cycle of a gather needs come from plain
  // compares, which are shorter than the subtraction.
  assign past_lane        = vl - VL_W'(lane_number) - 1'b1;
  assign no_elements      = (vl <= VL_W'(lane_number));
  assign several_elements = (vl > VL_W'(lane_number) + VL_W'(8));
  assign last_slot        = past_lane[VL_W-1:LANE_W];

  // The same count less one, from its own subtraction, for a first read
  // that is granted in the first cycle
  assign past_next_lane = vl - VL_W'(lane_number) - VL_W'(9);
  assign last_slot_less = past_next_lane[VL_W-1:LANE_W];

  // --------------------------------------------------------------------------
  // Last word and its tail bytes
  // --------------------------------------------------------------------------

  assign position_mask = 3'b111 >> sew;
  assign last_position = last_slot[OFFSET_W-1:0] & position_mask;
  assign tail_partial  = (last_position != position_mask);
  assign tail_start    = ({1'b0, last_position} + 1'b1) << sew;

  always_comb begin
    case (sew)
      2'd0:    last_word = last_slot[7:3];
      2'd1:    last_word = last_slot[6:2];
      2'd2:    last_word = last_slot[5:1];
      default: last_word = last_slot[4:0];
    endcase
  end

  always_comb begin
    for (int index = 0; index < DATA_W / 8; index++) begin
      tail_bytes[index] = tail_partial && ((OFFSET_W + 1)'(index) >= tail_start);
    end
  end

  // --------------------------------------------------------------------------
  // Tail read
  // --------------------------------------------------------------------------

  logic [BANK_W-1:0] tail_bank_number;

  assign tail_first       = !no_elements && tail_partial && !vta;
  assign tail_bank_number = last_word[BANK_W-1:0] + vd[BANK_W-1:0];
  assign tail_bank        = NUM_BANKS'(1) << tail_bank_number;
  assign tail_row         = {vd, last_word[WORD_W-1:BANK_W]};

endmodule
