// four-state models of the combinational kit cells that the clock mux
// wrapper instantiates. the kit's own models use specify constructs that
// icarus cannot read.
module INVx2_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
