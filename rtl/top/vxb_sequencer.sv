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
  input  logic [NUM_LANES-1:0] lane_done,

  // Element width of each generation, and of the reshuffle being collected
  output logic [1:0][SEW_W-1:0] gen_sew,
  output logic [SEW_W-1:0]     collect_sew,
  output logic                 collect_gen,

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
  logic done_valid;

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
  logic [SEW_W-1:0] cmd_chunk_sew;

  assign chunk_sew = (issue_reshuffle && (issue_old_sew < issue_sew)) ? issue_old_sew : issue_sew;

  // The newest command, which is also the broadcast payload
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
  // Older command
  // --------------------------------------------------------------------------

  // The newest command stays in the issue register. When a second one is
  // accepted, the first moves here with the fields that the dispatch rule
  // compares. It has been taken by every partition or needs no dispatch by
  // then, so the broadcast payload is never overwritten.
  logic                 newest_valid;
  logic                 newest_dispatched;
  logic                 older_valid;
  logic                 older_dispatched;
  logic                 older_trivial;
  logic                 older_error;
  logic                 older_reshuffle;
  logic                 older_pair;
  logic [REG_W-1:0]     older_vd;
  logic [REG_W-1:0]     older_vs1;
  logic [REG_W-1:0]     older_vs2;
  logic                 trivial;
  logic                 newest_error;
  logic                 handover;
  logic                 retire_older;
  logic                 retire_newest;
  logic                 shift;

  // A reshuffle has no reserved encoding and ignores vl. With equal widths
  // it completes at once, as a gather with vl = 0.
  assign trivial       = cmd_reshuffle ? same_layout : (reserved || vl_zero);
  assign newest_error  = reserved && !cmd_reshuffle;
  assign handover      = done_valid && issue_done_ready;
  assign retire_older  = handover && older_valid;
  assign retire_newest = handover && !older_valid;
  assign shift         = accept && newest_valid && !retire_newest;

  // The older record loads on every acceptance behind a held command, also
  // when the held command retires in the same cycle. older_valid then stays
  // low and nothing reads the record, and issue_done_ready, which arrives
  // late from the port, stays off these enables.
  logic record_load;

  assign record_load = accept && newest_valid;

  always_ff @(posedge clk) begin
    if (record_load) begin
      older_vd        <= cmd_vd;
      older_vs1       <= cmd_vs1;
      older_vs2       <= cmd_vs2;
      older_pair      <= index_pair;
      older_reshuffle <= cmd_reshuffle;
      older_trivial   <= trivial;
      older_error     <= newest_error;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch rule
  // --------------------------------------------------------------------------

  function automatic logic in_group(input logic [REG_W-1:0] register,
                                    input logic [REG_W-1:0] vs1,
                                    input logic             pair);
    in_group = pair ? (register[REG_W-1:1] == vs1[REG_W-1:1]) : (register == vs1);
  endfunction

  // Independent gathers write no register that the other reads or writes
  logic independent;
  logic dispatch;
  logic older_done;

  assign independent = !cmd_reshuffle
                    && !older_reshuffle
                    && (cmd_vd != older_vd)
                    && (cmd_vd != older_vs2)
                    && !in_group(cmd_vd, older_vs1, older_pair)
                    && (older_vd != cmd_vs2)
                    && !in_group(older_vd, cmd_vs1, index_pair);

  assign dispatch = newest_valid
                 && !newest_dispatched
                 && !trivial
                 && (!older_valid || older_trivial || older_done || independent);

  // --------------------------------------------------------------------------
  // Lane completion
  // --------------------------------------------------------------------------

  // Lanes report the dispatched commands in order, one pulse each, so a
  // count per lane tells which of the two a pulse belongs to.
  logic [NUM_LANES-1:0]      lane_done_q;
  logic [NUM_LANES-1:0][1:0] lane_count;
  logic [NUM_LANES-1:0][1:0] lane_count_now;
  logic                      first_done;
  logic                      second_done;
  logic                      newest_done;
  logic                      retire_dispatched;

  always_comb begin
    first_done  = 1'b1;
    second_done = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_count_now[lane] = lane_count[lane] + 2'(lane_done_q[lane]);
      first_done           = first_done && (lane_count_now[lane] != 2'd0);
      second_done          = second_done && lane_count_now[lane][1];
    end
  end

  assign older_done        = older_dispatched && first_done;
  assign newest_done       = newest_dispatched && ((older_valid && older_dispatched) ? second_done : first_done);
  assign retire_dispatched = (retire_older && older_dispatched) || (retire_newest && newest_dispatched);

  // --------------------------------------------------------------------------
  // Command state
  // --------------------------------------------------------------------------

  logic                 done_error;
  logic                 ready_q;
  logic                 gen;
  logic [NUM_PAIRS-1:0] cmd_valid_q;
  logic [NUM_PAIRS-1:0] cmd_valid_next;
  logic                 oldest_complete;
  logic                 oldest_error;
  logic                 newest_valid_next;
  logic                 newest_dispatched_next;
  logic                 older_valid_next;

  // Completions leave in order of acceptance, and issue_done_valid stays low
  // for one cycle after each handover.
  assign oldest_complete  = older_valid ? (older_trivial || older_done) : (newest_valid && (trivial || newest_done));
  assign oldest_error     = older_valid ? older_error : newest_error;
  assign completion       = !done_valid && oldest_complete;
  assign completion_error = oldest_error;

  assign cmd_valid_next         = dispatch ? '1 : (cmd_valid_q & ~cmd_ready);
  assign newest_valid_next      = accept || (newest_valid && !retire_newest);
  assign newest_dispatched_next = !accept && (dispatch || (newest_dispatched && !retire_newest));
  assign older_valid_next       = shift || (older_valid && !retire_older);

  // The holding slot frees once the newest command needs no more broadcast.
  // An acceptance fills the holding slot, so ready falls whenever one is
  // made. The rest is formed without it, and issue_valid, which arrives
  // late from the port, meets ready's input through a single gate.
  logic ready_unless_accept;

  assign ready_unless_accept = !(older_valid && !retire_older)
                            && (!(newest_valid && !retire_newest)
                                || trivial
                                || ((dispatch || (newest_dispatched && !retire_newest)) && (cmd_valid_next == '0)))
                            && (&cmd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid      <= 1'b0;
      newest_dispatched <= 1'b0;
      older_valid       <= 1'b0;
      older_dispatched  <= 1'b0;
      done_valid        <= 1'b0;
      done_error        <= 1'b0;
      ready_q           <= 1'b0;
      gen               <= 1'b0;
      cmd_valid_q       <= '0;
      lane_done_q       <= '0;
      lane_count        <= '0;
      count_active      <= 1'b0;
    end else begin
      newest_valid      <= newest_valid_next;
      newest_dispatched <= newest_dispatched_next;
      older_valid       <= older_valid_next;
      if (shift) begin
        older_dispatched <= newest_dispatched;
      end
      done_valid  <= done_valid ? !issue_done_ready : oldest_complete;
      ready_q     <= ready_unless_accept && !accept;
      gen         <= gen ^ dispatch;
      cmd_valid_q <= cmd_valid_next;
      lane_done_q <= lane_done;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_count[lane] <= lane_count_now[lane] - 2'(retire_dispatched);
      end
      if (completion) begin
        done_error <= completion_error;
      end
      if (accept) begin
        count_active <= count_enable;
      end
    end
  end

  // Element width of each generation, for the response crossbar
  always_ff @(posedge clk) begin
    if (dispatch) begin
      gen_sew[gen] <= cmd_chunk_sew;
    end
  end

  // A reshuffle runs alone, so it is the last command dispatched
  assign collect_gen = !gen;
  assign collect_sew = gen_sew[collect_gen];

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
