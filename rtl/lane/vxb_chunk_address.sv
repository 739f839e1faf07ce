// ============================================================================
// vxb_chunk_address.sv
// Source and destination of one reshuffle chunk
// ============================================================================

module vxb_chunk_address
  import vxb_pkg::*;
(
  input  logic [7:0]          chunk,
  input  logic [LANE_W-1:0]   lane_number,
  input  logic                gen,
  input  logic [REG_W-1:0]    vd,
  input  logic [SEW_W-1:0]    sew,
  input  logic [SEW_W-1:0]    old_sew,
  input  logic [SEW_W-1:0]    chunk_sew,
  output xbar_req_t           request
);

  // --------------------------------------------------------------------------
  // Destination: byte position in this lane at width s
  // --------------------------------------------------------------------------

  logic [7:0] position;

  assign position = chunk << chunk_sew;

  // --------------------------------------------------------------------------
  // Register byte and its place at width t
  // --------------------------------------------------------------------------

  // The lane number sits in bits [s+2:s] of the register byte at width s and
  // the owner in bits [t+2:t] at width t. The other bits give the byte's
  // position in its lane.
  logic [10:0] register_byte;
  logic [7:0]  source;

  always_comb begin
    case (sew)
      2'd0:    register_byte = {position, lane_number};
      2'd1:    register_byte = {position[7:1], lane_number, position[0]};
      2'd2:    register_byte = {position[7:2], lane_number, position[1:0]};
      default: register_byte = {position[7:3], lane_number, position[2:0]};
    endcase
  end

  always_comb begin
    case (old_sew)
      2'd0: begin
        request.lane = register_byte[2:0];
        source       = register_byte[10:3];
      end
      2'd1: begin
        request.lane = register_byte[3:1];
        source       = {register_byte[10:4], register_byte[0]};
      end
      2'd2: begin
        request.lane = register_byte[4:2];
        source       = {register_byte[10:5], register_byte[1:0]};
      end
      default: begin
        request.lane = register_byte[5:3];
        source       = {register_byte[10:6], register_byte[2:0]};
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------

  assign request.gen         = gen;
  assign request.bank        = source[4:3] + vd[BANK_W-1:0];
  assign request.row         = {vd, source[7:5]};
  assign request.src_offset  = source[2:0];
  assign request.dest_word   = position[7:3];
  assign request.dest_offset = position[2:0];

endmodule
