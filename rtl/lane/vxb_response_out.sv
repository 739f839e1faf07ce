// ============================================================================
// vxb_response_out.sv
// Source element extraction and response output of one lane
// ============================================================================

module vxb_response_out
  import vxb_pkg::*;
#(
  parameter int ZERO_SLOTS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [LANE_W-1:0]                lane_number,
  input  logic [1:0][SEW_W-1:0]            gen_sew,

  // Source read granted in this cycle, and the one of the previous cycle
  input  logic                             granted,
  input  logic                             source_valid,
  input  logic                             source_gen,
  input  logic [NUM_BANKS-1:0]             source_bank,
  input  logic [OFFSET_W-1:0]              source_offset,
  input  logic [LANE_W-1:0]                source_dest_lane,
  input  logic [WORD_W-1:0]                source_dest_word,
  input  logic [OFFSET_W-1:0]              source_dest_offset,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_rdata,

  // Zero elements of this lane's index unit
  input  logic                             zero_push,
  input  logic                             zero_gen,
  input  logic [WORD_W-1:0]                zero_word,
  input  logic [OFFSET_W-1:0]              zero_offset,
  output logic                             zero_release,

  // Response crossbar port
  output logic                             queue_credit,
  output logic                             rsp_out_valid,
  output xbar_rsp_t                        rsp_out,
  input  logic                             rsp_out_credit
);

  localparam int CREDIT_W = $clog2(RSP_STAGE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Element extraction
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0] source_word;
  logic [DATA_W-1:0] element_mask;
  logic [DATA_W-1:0] element;
  logic [SEW_W-1:0]  source_sew;

  assign source_sew = gen_sew[source_gen];

  always_comb begin
    source_word = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      source_word = source_word | (source_bank[bank] ? bank_rdata[bank] : '0);
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      element_mask[bit_index] = (bit_index < (8 << source_sew));
    end
  end

  assign element = (source_word >> {source_offset, 3'b000}) & element_mask;

  // --------------------------------------------------------------------------
  // Zero elements
  // --------------------------------------------------------------------------

  localparam int ZERO_ENTRY_W = 1 + WORD_W + OFFSET_W;

  logic                    zero_valid;
  logic                    zero_head_gen;
  logic [WORD_W-1:0]       zero_head_word;
  logic [OFFSET_W-1:0]     zero_head_offset;
  logic                    zero_send;

  // Space is reserved by the index unit before each index read
  vxb_fifo #(
    .WIDTH (ZERO_ENTRY_W),
    .DEPTH (ZERO_SLOTS)
  ) u_zero_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (zero_push),
    .in_ready  (),
    .in_data   ({zero_gen, zero_word, zero_offset}),
    .out_valid (zero_valid),
    .out_ready (zero_send),
    .out_data  ({zero_head_gen, zero_head_word, zero_head_offset}),
    .count     ()
  );

  assign zero_release = zero_send;

  // --------------------------------------------------------------------------
  // Response credits
  // --------------------------------------------------------------------------

  // A bank response takes its credit when its read is granted, a zero element
  // when it is sent. A zero element uses the output only in a cycle without
  // a bank response, and then has the first claim on the credits, so that
  // its send does not wait for the queue's late grant.
  // The count is prepared for both outcomes of the queue's grant, which
  // arrives late and only selects.
  logic                credit_in;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_base;
  logic                credits_one;
  logic                credits_two;

  assign zero_send    = zero_valid && !source_valid && credits_one;
  assign queue_credit = credits_two || (credits_one && !(zero_valid && !source_valid));
  assign credits_base = credits + CREDIT_W'(credit_in) - CREDIT_W'(zero_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in   <= 1'b0;
      credits     <= '0;
      credits_one <= 1'b0;
      credits_two <= 1'b0;
    end else begin
      credit_in <= rsp_out_credit;
      if (granted) begin
        credits     <= credits_base - 1'b1;
        credits_one <= (credits_base >= CREDIT_W'(2));
        credits_two <= (credits_base >= CREDIT_W'(3));
      end else begin
        credits     <= credits_base;
        credits_one <= (credits_base >= CREDIT_W'(1));
        credits_two <= (credits_base >= CREDIT_W'(2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------

  logic      output_load;
  logic      output_clk;
  xbar_rsp_t response;

  assign output_load = source_valid || zero_send;

  always_comb begin
    if (source_valid) begin
      response.gen         = source_gen;
      response.lane        = source_dest_lane;
      response.dest_word   = source_dest_word;
      response.dest_offset = source_dest_offset;
      response.data        = element;
    end else begin
      response.gen         = zero_head_gen;
      response.lane        = lane_number;
      response.dest_word   = zero_head_word;
      response.dest_offset = zero_head_offset;
      response.data        = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= output_load;
    end
  end

  vxb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_out <= response;
  end

endmodule
