// the kit's model ORs new data into the old word on a write and drives an
// unknown word while the macro is not enabled, so this one replaces it. the
// output holds while the macro is not enabled.

`timescale 1ns/1ps

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);
  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
endmodule
