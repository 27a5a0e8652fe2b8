module leakage_states (input_bit, output_bit);
  input input_bit;
  output output_bit;

  INVx2_ASAP7_75t_SL u_inverter (
    .A (input_bit),
    .Y (output_bit)
  );
endmodule
