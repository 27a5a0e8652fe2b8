// the kit's own sequential models take their inputs from the delayed nets of
// $setuphold, which stay undriven without timing checks, so these replace them.
// scan_shift.py renames the RVT names for the LVT and SLVT flavours.

`timescale 1ns/1ps

`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`define LOW_LATCH(name) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) if (!CLK) Q <= D; \
endmodule

`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_R)

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

// the enable latch is evaluated without delay, so that every gated clock
// edge reaches its flops in the same time step as the ungated ones
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
