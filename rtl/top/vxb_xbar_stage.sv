// ============================================================================
// vxb_xbar_stage.sv
// Credited crossbar input stage with arrival bypass
// ============================================================================

module vxb_xbar_stage #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             peer_alive,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  output logic             stored_valid,
  output logic [WIDTH-1:0] stored_data,
  input  logic             granted
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;
  logic               occupied;
  logic               pop;

  // --------------------------------------------------------------------------
  // Oldest stored entry
  // --------------------------------------------------------------------------

  // An arrival that finds the stage empty is offered to the arbiters in the
  // same cycle, and enters the stage only if it loses.
  assign stored_valid = occupied;
  assign stored_data  = entries[read_ptr];
  assign pop          = occupied && granted;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Every arrival is written at the write pointer, whether it wins at once or
  // not, so that the gate enable does not wait for the arbiters. The pointer
  // moves only on a push. Credits guarantee that this entry is free.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    vxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_ptr == PTR_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entries[entry] = entry_q;
  end

  // Both outcomes of the grant are formed ahead of it, because it comes
  // from the end of the arbiters.
  logic [COUNT_W-1:0] count_if_granted;
  logic [COUNT_W-1:0] count_if_waiting;
  logic               occupied_if_granted;
  logic               occupied_if_waiting;
  logic               push_if_granted;

  assign count_if_granted    = occupied ? count + COUNT_W'(in_valid) - 1'b1 : '0;
  assign count_if_waiting    = count + COUNT_W'(in_valid);
  assign occupied_if_granted = occupied && (in_valid || (count > COUNT_W'(1)));
  assign occupied_if_waiting = occupied || in_valid;
  assign push_if_granted     = in_valid && occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      occupied  <= 1'b0;
      read_ptr  <= '0;
      write_ptr <= '0;
    end else begin
      count    <= granted ? count_if_granted : count_if_waiting;
      occupied <= granted ? occupied_if_granted : occupied_if_waiting;
      if (granted ? push_if_granted : in_valid) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits to the sender
  // --------------------------------------------------------------------------

  logic [COUNT_W-1:0] initial_left;
  logic               initial_due;
  logic               credit_q;

  // The initial credits go out one a cycle once the sender is alive, and
  // give way to a returned credit.
  assign initial_due = peer_alive && (initial_left != '0);
  assign credit      = credit_q && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_left <= COUNT_W'(DEPTH);
      credit_q     <= 1'b0;
    end else begin
      if (initial_due && !granted) begin
        initial_left <= initial_left - 1'b1;
      end
      credit_q <= granted || initial_due;
    end
  end

endmodule
