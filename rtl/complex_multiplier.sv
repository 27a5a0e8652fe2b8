module complex_multiplier #(
  parameter bit OPERAND_REGISTERS = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               issue,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic               conjugate,
  output logic signed [32:0] product_real,
  output logic signed [32:0] product_imag
);

  logic [31:0] a;
  logic [31:0] b;
  logic        conjugate_held;
  logic        operands_valid;
  logic        parts_valid;
  logic [32:0] sum_real_real;
  logic [32:0] carry_real_real;
  logic [32:0] sum_imag_imag;
  logic [32:0] carry_imag_imag;
  logic [32:0] sum_imag_real;
  logic [32:0] carry_imag_real;
  logic [32:0] sum_real_imag;
  logic [32:0] carry_real_imag;
  logic [32:0] total_sum_real;
  logic [32:0] total_carry_real;
  logic [32:0] total_sum_imag;
  logic [32:0] total_carry_imag;

  // operand registers, left out where the operands already come from registers
  if (OPERAND_REGISTERS) begin : g_operands
    always_ff @(posedge clk) begin
      if (issue) begin
        a <= operand_a;
        b <= operand_b;
        conjugate_held <= conjugate;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        operands_valid <= 1'b0;
      else
        operands_valid <= issue;
    end
  end else begin : g_direct
    assign a = operand_a;
    assign b = operand_b;
    assign conjugate_held = conjugate;
    assign operands_valid = issue;
  end

  always_ff @(posedge clk) begin
    if (rst)
      parts_valid <= 1'b0;
    else
      parts_valid <= operands_valid;
  end

  // the conjugate only changes the sign of the products with the imaginary part of b
  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) u_real_real (
    .clk    (clk),
    .enable (operands_valid),
    .a      (a[15:0]),
    .b      (b[15:0]),
    .negate (1'b0),
    .sum    (sum_real_real),
    .carry  (carry_real_real)
  );

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) u_imag_imag (
    .clk    (clk),
    .enable (operands_valid),
    .a      (a[31:16]),
    .b      (b[31:16]),
    .negate (!conjugate_held),
    .sum    (sum_imag_imag),
    .carry  (carry_imag_imag)
  );

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) u_imag_real (
    .clk    (clk),
    .enable (operands_valid),
    .a      (a[31:16]),
    .b      (b[15:0]),
    .negate (1'b0),
    .sum    (sum_imag_real),
    .carry  (carry_imag_real)
  );

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) u_real_imag (
    .clk    (clk),
    .enable (operands_valid),
    .a      (a[15:0]),
    .b      (b[31:16]),
    .negate (conjugate_held),
    .sum    (sum_real_imag),
    .carry  (carry_real_imag)
  );

  // four rows per part, compressed so that one adder remains
  carry_save_tree #(.WIDTH(33), .ROWS(4)) u_total_real (
    .rows  ({sum_real_real, carry_real_real, sum_imag_imag, carry_imag_imag}),
    .sum   (total_sum_real),
    .carry (total_carry_real)
  );

  carry_save_tree #(.WIDTH(33), .ROWS(4)) u_total_imag (
    .rows  ({sum_imag_real, carry_imag_real, sum_real_imag, carry_real_imag}),
    .sum   (total_sum_imag),
    .carry (total_carry_imag)
  );

  always_ff @(posedge clk) begin
    if (parts_valid) begin
      product_real <= total_sum_real + total_carry_real;
      product_imag <= total_sum_imag + total_carry_imag;
    end
  end

endmodule
