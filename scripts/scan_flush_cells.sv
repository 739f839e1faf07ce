// ============================================================================
// scan_flush_cells.sv
// Sequential cell models with an output delay
// ============================================================================

// The kit's sequential models switch their outputs with no delay. Behind a
// zero-delay clock tree a deep leaf then samples its neighbour's new value
// and a bit skips a stage, so these models hold each output back by 5 ps.
`timescale 1ns/1ps

`define SCAN_FLOP(NAME) \
module NAME (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= #0.005 ~(SE ? SI : D); \
endmodule

`define CLEAR_FLOP(NAME) \
module NAME (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) begin \
    if (!RESETN) QN <= #0.005 1'b1; \
    else if (!SETN) QN <= #0.005 1'b0; \
    else QN <= #0.005 ~D; \
  end \
endmodule

`define CLOCK_GATE(NAME) \
module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
