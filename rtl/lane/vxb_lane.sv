// ============================================================================
// vxb_lane.sv
// One register file lane with its four banks
// ============================================================================

module vxb_lane
  import vxb_pkg::*;
#(
  parameter int REQUEST_QUEUE_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [LANE_W-1:0]                 lane_number,
  input  logic                              top_alive,

  // Command slots of the partition
  input  logic                              cmd_take,
  input  command_t [1:0]                    commands,
  output logic                              done,
  output logic                              done_gen,

  // Arithmetic ports
  input  logic [READ_PORTS-1:0]             arith_rd_valid,
  output logic [READ_PORTS-1:0]             arith_rd_ready,
  input  logic [READ_PORTS-1:0][ADDR_W-1:0] arith_rd_addr,
  output logic [READ_PORTS-1:0]             arith_rd_rvalid,
  output logic [READ_PORTS-1:0][DATA_W-1:0] arith_rd_rdata,
  input  logic                              arith_wr_valid,
  output logic                              arith_wr_ready,
  input  logic [ADDR_W-1:0]                 arith_wr_addr,
  input  logic [DATA_W-1:0]                 arith_wr_wdata,

  // Load-store port
  input  logic                              lsu_req_valid,
  output logic                              lsu_req_ready,
  input  logic                              lsu_req_write,
  input  logic [ADDR_W-1:0]                 lsu_req_addr,
  input  logic [DATA_W-1:0]                 lsu_req_wdata,
  output logic                              lsu_rsp_valid,
  output logic [DATA_W-1:0]                 lsu_rsp_rdata,

  // Crossbar ports
  output logic                              req_out_valid,
  output xbar_req_t                         req_out,
  input  logic                              req_out_credit,
  input  logic                              req_in_valid,
  input  xbar_req_t                         req_in,
  output logic                              req_in_credit,
  output logic                              rsp_out_valid,
  output xbar_rsp_t                         rsp_out,
  input  logic                              rsp_out_credit,
  input  logic                              word_in_valid,
  input  xbar_word_t                        word_in,
  output logic                              word_in_credit,

  // Counter events
  output logic                              source_read,
  output logic                              conflict
);

  // Four zero slots cover the loop from an index read to the send of its
  // zero element, so that indices past VLMAX keep one element per cycle.
  localparam int ZERO_SLOTS = 4;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]              bank_enable;
  logic [NUM_BANKS-1:0]              bank_write;
  logic [NUM_BANKS-1:0][ROW_W-1:0]   bank_row;
  logic [NUM_BANKS-1:0][DATA_W-1:0]  bank_wdata;
  logic [NUM_BANKS-1:0][DATA_W-1:0]  bank_rdata;

  vxb_bank u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .row    (bank_row[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  vxb_bank u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .row    (bank_row[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  vxb_bank u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .row    (bank_row[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  vxb_bank u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .row    (bank_row[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Operand ports
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                  arith_bank;
  logic [NUM_BANKS-1:0]                  write_bank;
  logic [ROW_W-1:0]                      write_row;
  logic [DATA_W-1:0]                     write_data;
  logic [READ_PORTS-1:0][NUM_BANKS-1:0]  read_bank;
  logic [READ_PORTS-1:0][ROW_W-1:0]      read_row;
  logic [NUM_BANKS-1:0]                  lsu_bank;
  logic                                  lsu_write;
  logic [ROW_W-1:0]                      lsu_row;
  logic [DATA_W-1:0]                     lsu_data;
  logic                                  lsu_grant;

  vxb_operand_ports u_operand (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_valid      (arith_rd_valid),
    .rd_ready      (arith_rd_ready),
    .rd_addr       (arith_rd_addr),
    .rd_rvalid     (arith_rd_rvalid),
    .rd_rdata      (arith_rd_rdata),
    .wr_valid      (arith_wr_valid),
    .wr_ready      (arith_wr_ready),
    .wr_addr       (arith_wr_addr),
    .wr_wdata      (arith_wr_wdata),
    .lsu_req_valid (lsu_req_valid),
    .lsu_req_ready (lsu_req_ready),
    .lsu_req_write (lsu_req_write),
    .lsu_req_addr  (lsu_req_addr),
    .lsu_req_wdata (lsu_req_wdata),
    .lsu_rsp_valid (lsu_rsp_valid),
    .lsu_rsp_rdata (lsu_rsp_rdata),
    .arith_bank    (arith_bank),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .lsu_bank      (lsu_bank),
    .lsu_write     (lsu_write),
    .lsu_row       (lsu_row),
    .lsu_data      (lsu_data),
    .lsu_grant     (lsu_grant),
    .bank_rdata    (bank_rdata)
  );

  // --------------------------------------------------------------------------
  // Gather plan and index unit
  // --------------------------------------------------------------------------

  logic                         read_gen;
  logic                         decode_gen;
  logic                         start;
  command_t                     read_command;
  command_t                     decode_command;

  assign read_command   = commands[read_gen];
  assign decode_command = commands[decode_gen];

  logic                         plan_no_elements;
  logic                         plan_several_elements;
  logic [VL_W-LANE_W-1:0]       plan_last_slot;
  logic [VL_W-LANE_W-1:0]       plan_last_slot_less;
  logic [WORD_W-1:0]            plan_last_word;
  logic [DATA_W/8-1:0]          plan_tail_bytes;
  logic                         plan_tail_first;
  logic [NUM_BANKS-1:0]         plan_tail_bank;
  logic [ROW_W-1:0]             plan_tail_row;

  vxb_gather_plan u_plan (
    .lane_number      (lane_number),
    .vd               (read_command.vd),
    .sew              (read_command.sew),
    .vl               (read_command.vl),
    .vta              (read_command.vta),
    .no_elements      (plan_no_elements),
    .several_elements (plan_several_elements),
    .last_slot        (plan_last_slot),
    .last_slot_less   (plan_last_slot_less),
    .last_word        (plan_last_word),
    .tail_bytes       (plan_tail_bytes),
    .tail_first       (plan_tail_first),
    .tail_bank        (plan_tail_bank),
    .tail_row         (plan_tail_row)
  );

  logic [NUM_BANKS-1:0]         index_bank;
  logic [NUM_BANKS-1:0]         index_bank_held;
  logic [ROW_W-1:0]             index_row;
  logic                         index_grant;
  logic [NUM_BANKS-1:0]         index_blocked;
  logic [DATA_W-1:0]            read_word;
  logic                         tail_valid;
  logic [(1<<WORD_W)-1:0]       word_busy;
  logic                         element_read;
  logic [WORD_W-1:0]            element_word;
  logic                         zero_push;
  logic                         zero_gen;
  logic [WORD_W-1:0]            zero_word;
  logic [OFFSET_W-1:0]          zero_offset;
  logic                         zero_release;

  vxb_index_unit #(
    .ZERO_SLOTS (ZERO_SLOTS)
  ) u_index (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .lane_number           (lane_number),
    .cmd_take              (cmd_take),
    .read_command          (read_command),
    .decode_command        (decode_command),
    .read_gen              (read_gen),
    .decode_gen            (decode_gen),
    .start                 (start),
    .plan_no_elements      (plan_no_elements),
    .plan_several_elements (plan_several_elements),
    .plan_last_slot        (plan_last_slot),
    .plan_last_slot_less   (plan_last_slot_less),
    .plan_tail_first       (plan_tail_first),
    .plan_tail_bank        (plan_tail_bank),
    .plan_tail_row         (plan_tail_row),
    .index_bank            (index_bank),
    .index_bank_held       (index_bank_held),
    .index_row             (index_row),
    .index_grant           (index_grant),
    .index_blocked         (index_blocked),
    .bank_rdata            (bank_rdata),
    .read_word             (read_word),
    .tail_valid            (tail_valid),
    .word_busy             (word_busy),
    .element_read          (element_read),
    .element_word          (element_word),
    .req_out_valid         (req_out_valid),
    .req_out               (req_out),
    .req_out_credit        (req_out_credit),
    .zero_push             (zero_push),
    .zero_gen              (zero_gen),
    .zero_word             (zero_word),
    .zero_offset           (zero_offset),
    .zero_release          (zero_release)
  );

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]         queue_taken;
  logic                         queue_credit;
  logic                         grant_allowed;
  logic                         granted;
  logic [NUM_BANKS-1:0]         grant_bank;
  logic [ROW_W-1:0]             grant_row;
  logic                         queue_conflict;
  logic                         source_valid;
  logic                         source_gen;
  logic [NUM_BANKS-1:0]         source_bank;
  logic [OFFSET_W-1:0]          source_offset;
  logic [LANE_W-1:0]            source_dest_lane;
  logic [WORD_W-1:0]            source_dest_word;
  logic [OFFSET_W-1:0]          source_dest_offset;

  // The queue stays off in each start cycle, in which the index unit's read
  // is decoded from the command slot and missing from the registered request.
  assign grant_allowed = queue_credit && !start;

  vxb_request_queue #(
    .DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .peer_alive         (top_alive),
    .in_valid           (req_in_valid),
    .in_request         (req_in),
    .in_credit          (req_in_credit),
    .bank_taken         (queue_taken),
    .grant_allowed      (grant_allowed),
    .granted            (granted),
    .grant_bank         (grant_bank),
    .grant_row          (grant_row),
    .conflict           (queue_conflict),
    .source_valid       (source_valid),
    .source_gen         (source_gen),
    .source_bank        (source_bank),
    .source_offset      (source_offset),
    .source_dest_lane   (source_dest_lane),
    .source_dest_word   (source_dest_word),
    .source_dest_offset (source_dest_offset)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_read <= 1'b0;
      conflict    <= 1'b0;
    end else begin
      source_read <= granted;
      conflict    <= queue_conflict;
    end
  end

  // --------------------------------------------------------------------------
  // Response output
  // --------------------------------------------------------------------------

  vxb_response_out #(
    .ZERO_SLOTS (ZERO_SLOTS)
  ) u_response (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lane_number        (lane_number),
    .gen_sew            ({commands[1].chunk_sew, commands[0].chunk_sew}),
    .granted            (granted),
    .source_valid       (source_valid),
    .source_gen         (source_gen),
    .source_bank        (source_bank),
    .source_offset      (source_offset),
    .source_dest_lane   (source_dest_lane),
    .source_dest_word   (source_dest_word),
    .source_dest_offset (source_dest_offset),
    .bank_rdata         (bank_rdata),
    .zero_push          (zero_push),
    .zero_gen           (zero_gen),
    .zero_word          (zero_word),
    .zero_offset        (zero_offset),
    .zero_release       (zero_release),
    .queue_credit       (queue_credit),
    .rsp_out_valid      (rsp_out_valid),
    .rsp_out            (rsp_out),
    .rsp_out_credit     (rsp_out_credit)
  );

  // --------------------------------------------------------------------------
  // Destination write
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]         dest_bank;
  logic [ROW_W-1:0]             dest_row;
  logic [DATA_W-1:0]            dest_data;
  logic                         dest_grant;

  logic                         written;
  logic [WORD_W-1:0]            written_word;

  vxb_dest_write u_dest (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .peer_alive            (top_alive),
    .commands              (commands),
    .start                 (start),
    .start_gen             (read_gen),
    .plan_no_elements      (plan_no_elements),
    .plan_several_elements (plan_several_elements),
    .plan_last_slot        (plan_last_slot),
    .plan_last_word        (plan_last_word),
    .plan_tail_bytes       (plan_tail_bytes),
    .tail_valid            (tail_valid),
    .tail_gen              (decode_gen),
    .read_word             (read_word),
    .word_in_valid         (word_in_valid),
    .word_in               (word_in),
    .word_in_credit        (word_in_credit),
    .dest_bank             (dest_bank),
    .dest_row              (dest_row),
    .dest_data             (dest_data),
    .dest_grant            (dest_grant),
    .written               (written),
    .written_word          (written_word),
    .done                  (done),
    .done_gen              (done_gen)
  );

  vxb_word_pending u_pending (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (element_read),
    .read_word  (element_word),
    .write      (written),
    .write_word (written_word),
    .busy       (word_busy)
  );


  // --------------------------------------------------------------------------
  // Bank grant
  // --------------------------------------------------------------------------

  vxb_bank_grant u_grant (
    .arith_bank      (arith_bank),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_data      (write_data),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .lsu_bank        (lsu_bank),
    .lsu_write       (lsu_write),
    .lsu_row         (lsu_row),
    .lsu_data        (lsu_data),
    .lsu_grant       (lsu_grant),
    .dest_bank       (dest_bank),
    .dest_row        (dest_row),
    .dest_data       (dest_data),
    .dest_grant      (dest_grant),
    .index_bank      (index_bank),
    .index_bank_held (index_bank_held),
    .index_row       (index_row),
    .index_grant     (index_grant),
    .index_blocked   (index_blocked),
    .queue_taken     (queue_taken),
    .queue_bank      (grant_bank),
    .queue_row       (grant_row),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_wdata      (bank_wdata)
  );

endmodule
