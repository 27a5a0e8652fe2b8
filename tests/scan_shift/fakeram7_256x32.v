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
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end
endmodule
