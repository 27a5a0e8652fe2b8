module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic clk
);

  logic functional_select;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_select),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (clk)
  );

endmodule
