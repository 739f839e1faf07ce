// ============================================================================
// vxb_sequencer.sv
// Command issue, broadcast and completion
// ============================================================================

module vxb_sequencer
  import vxb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // Issue and completion
  input  logic                 issue_valid,
  output logic                 issue_ready,
  input  logic [REG_W-1:0]     issue_vd,
  input  logic [REG_W-1:0]     issue_vs1,
  input  logic [REG_W-1:0]     issue_vs2,
  input  logic [SEW_W-1:0]     issue_sew,
  input  logic [VL_W-1:0]      issue_vl,
  input  logic                 issue_vta,
  input  logic                 issue_ei16,
  input  logic                 issue_reshuffle,
  input  logic [SEW_W-1:0]     issue_old_sew,
  output logic                 issue_done_valid,
  input  logic                 issue_done_ready,
  output logic                 issue_done_error,

  // Command broadcast and lane completion
  output logic [NUM_PAIRS-1:0] cmd_valid,
  input  logic [NUM_PAIRS-1:0] cmd_ready,
  output logic [REG_W-1:0]     cmd_vd,
  output logic [REG_W-1:0]     cmd_vs1,
  output logic [REG_W-1:0]     cmd_vs2,
  output logic [SEW_W-1:0]     cmd_sew,
  output logic [VL_W-1:0]      cmd_vl,
  output logic                 cmd_vta,
  output logic                 cmd_ei16,
  output logic                 cmd_reshuffle,
  output logic [SEW_W-1:0]     cmd_old_sew,
  output logic [SEW_W-1:0]     cmd_chunk_sew,
  input  logic [NUM_LANES-1:0] lane_done,

  // Reshuffle phases of the response buffers
  input  logic                 collected,
  output logic                 collecting,
  output logic                 drain_start,

  // Counter events
  input  logic                 count_enable,
  output logic                 count_active,
  output logic                 completion,
  output logic                 completion_error
);

  logic accept;

  assign accept = issue_valid && issue_ready;

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  logic command_clk;

  vxb_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // A reshuffle moves chunks of the smaller of its two layout widths
  logic [SEW_W-1:0] chunk_sew;

  assign chunk_sew = (issue_reshuffle && (issue_old_sew < issue_sew)) ? issue_old_sew : issue_sew;

  // Held for the whole command, so they also serve as the broadcast payload
  always_ff @(posedge command_clk) begin
    cmd_vd        <= issue_vd;
    cmd_vs1       <= issue_vs1;
    cmd_vs2       <= issue_vs2;
    cmd_sew       <= issue_sew;
    cmd_vl        <= issue_vl;
    cmd_vta       <= issue_vta;
    cmd_ei16      <= issue_ei16;
    cmd_reshuffle <= issue_reshuffle;
    cmd_old_sew   <= issue_old_sew;
    cmd_chunk_sew <= chunk_sew;
  end

  // --------------------------------------------------------------------------
  // Encoding checks
  // --------------------------------------------------------------------------

  logic index_pair;
  logic vl_too_long;
  logic two_widths;
  logic reserved;
  logic vl_zero;
  logic same_layout;

  assign index_pair  = cmd_ei16 && (cmd_sew == 2'd0);
  assign vl_too_long = cmd_vl > (VL_W'(2048) >> cmd_sew);
  assign vl_zero     = (cmd_vl == '0);
  assign same_layout = (cmd_old_sew == cmd_sew);

  // RVV reserves a register read at two element widths by one instruction,
  // which vrgatherei16.vv does when vs2 lies in its index group at SEW other
  // than 16. No layout width can serve both reads.
  assign two_widths = cmd_ei16
                   && (cmd_sew != 2'd1)
                   && (index_pair ? (cmd_vs2[REG_W-1:1] == cmd_vs1[REG_W-1:1]) : (cmd_vs2 == cmd_vs1));

  // With two index registers vs1 must be even, and vd then overlaps the
  // group exactly when it matches vs1 above bit 0.
  assign reserved = vl_too_long
                 || two_widths
                 || (cmd_vd == cmd_vs2)
                 || (cmd_vd == cmd_vs1)
                 || (index_pair && (cmd_vs1[0] || (cmd_vd[REG_W-1:1] == cmd_vs1[REG_W-1:1])));

  // --------------------------------------------------------------------------
  // Command state
  // --------------------------------------------------------------------------

  logic                 checking;
  logic                 running;
  logic                 done_valid;
  logic                 done_error;
  logic                 ready_q;
  logic                 dispatch;
  logic                 all_done;
  logic [NUM_PAIRS-1:0] cmd_valid_q;
  logic                 checking_next;
  logic                 running_next;
  logic                 done_valid_next;
  logic [NUM_LANES-1:0] lane_done_q;
  logic [NUM_LANES-1:0] lanes_done;

  // A reshuffle has no reserved encoding and ignores vl. With equal widths
  // it completes at once, as a gather with vl = 0.
  assign dispatch         = checking && (cmd_reshuffle ? !same_layout : (!reserved && !vl_zero));
  assign all_done         = &(lanes_done | lane_done_q);
  assign completion       = (checking && !dispatch) || (running && all_done);
  assign completion_error = checking && reserved && !cmd_reshuffle;

  assign checking_next   = accept;
  assign running_next    = dispatch || (running && !all_done);
  assign done_valid_next = completion || (done_valid && !issue_done_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking     <= 1'b0;
      running      <= 1'b0;
      done_valid   <= 1'b0;
      done_error   <= 1'b0;
      ready_q      <= 1'b0;
      cmd_valid_q  <= '0;
      lane_done_q  <= '0;
      lanes_done   <= '0;
      count_active <= 1'b0;
    end else begin
      checking    <= checking_next;
      running     <= running_next;
      done_valid  <= done_valid_next;
      ready_q     <= !(checking_next || running_next || done_valid_next) && (&cmd_ready);
      lane_done_q <= lane_done;
      if (completion) begin
        done_error <= completion_error;
      end
      if (dispatch) begin
        cmd_valid_q <= '1;
      end else begin
        cmd_valid_q <= cmd_valid_q & ~cmd_ready;
      end
      if (checking) begin
        lanes_done <= '0;
      end else begin
        lanes_done <= lanes_done | lane_done_q;
      end
      if (accept) begin
        count_active <= count_enable;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reshuffle phases
  // --------------------------------------------------------------------------

  // The buffers keep every chunk of a reshuffle until all have arrived, so
  // that no word of vd is written while another lane may still read it. They
  // then send their words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting  <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      collecting  <= (dispatch && cmd_reshuffle) || (collecting && !collected);
      drain_start <= collecting && collected;
    end
  end

  assign issue_ready      = ready_q && port_rst_n;
  assign issue_done_valid = done_valid && port_rst_n;
  assign issue_done_error = done_error;
  assign cmd_valid        = cmd_valid_q & {NUM_PAIRS{port_rst_n}};

endmodule
