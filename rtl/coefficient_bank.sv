module coefficient_bank (
  input  logic            clk,
  input  logic            rst,
  input  logic            coefficient_write,
  input  logic [2:0]      coefficient_index,
  input  logic [31:0]     coefficient_data,
  input  logic            coefficient_reset,
  input  logic            lms_write,
  input  logic [2:0]      lms_index,
  input  logic [47:0]     lms_value,
  input  logic            rls_write,
  input  logic [2:0]      rls_index,
  input  logic [47:0]     rls_value,
  input  logic            finish,
  output logic [5:0][47:0] coefficient,
  output logic [191:0]    coefficients,
  output logic            coef_strobe,
  output logic [191:0]    coef_data
);

  // c0 = 1.0 with 22 fractional bits
  localparam logic [47:0] UNIT = 48'h000000_400000;

  always_ff @(posedge clk) begin
    if (rst || coefficient_reset) begin
      coefficient[0] <= UNIT;
      for (int k = 1; k < 6; k++)
        coefficient[k] <= '0;
    end else begin
      if (coefficient_write)
        coefficient[coefficient_index] <= {coefficient_data[31:16], 8'h00, coefficient_data[15:0], 8'h00};
      if (lms_write)
        coefficient[lms_index] <= lms_value;
      if (rls_write)
        coefficient[rls_index] <= rls_value;
    end
  end

  // the bus carries c >> 8 of every coefficient
  for (genvar k = 0; k < 6; k++) begin : g_bus
    assign coefficients[32*k +: 32] = {coefficient[k][47:32], coefficient[k][23:8]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_strobe <= 1'b0;
      coef_data <= '0;
    end else begin
      coef_strobe <= finish;
      if (finish)
        coef_data <= coefficients;
    end
  end

endmodule
