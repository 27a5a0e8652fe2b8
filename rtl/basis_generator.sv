module basis_generator (
  input  logic        clk,
  input  logic [31:0] aligned,
  input  logic [5:0]  stage_early,
  output logic [14:0] magnitude,
  output logic [31:0] delayed,
  output logic [31:0] current_linear,
  output logic [31:0] current_cubic,
  output logic [31:0] current_quintic
);

  logic [5:0]         stage;
  logic               load_squares;
  logic               load_magnitude;
  logic               load_cubic_products;
  logic               load_cubic;
  logic               load_quintic_products;
  logic               load_quintic;
  logic [32:0]        square_sum_real;
  logic [32:0]        square_carry_real;
  logic [32:0]        square_sum_imag;
  logic [32:0]        square_carry_imag;
  logic [31:0]        fourth_sum;
  logic [31:0]        fourth_carry;
  logic [31:0]        quintic_sum_real;
  logic [31:0]        quintic_carry_real;
  logic [31:0]        quintic_sum_imag;
  logic [31:0]        quintic_carry_imag;
  logic [14:0]        fourth;
  logic [31:0]        cubic;
  logic [31:0]        quintic;
  logic signed [15:0] magnitude_operand;
  logic signed [15:0] fourth_operand;
  logic signed [15:0] square_operand_real;
  logic signed [15:0] square_operand_imag;
  logic [32:0]        square_total;
  logic [32:0]        square_total_sum;
  logic [32:0]        square_total_carry;
  logic [31:0]        fourth_total;
  logic [32:0]        cubic_real;
  logic [32:0]        cubic_imag;
  logic [31:0]        quintic_real;
  logic [31:0]        quintic_imag;

  // stage enables, registered beside their loads
  always_ff @(posedge clk) begin
    stage <= stage_early;
  end

  assign load_squares = stage[0];
  assign load_magnitude = stage[1];
  assign load_cubic_products = stage[2];
  assign load_cubic = stage[3];
  assign load_quintic_products = stage[4];
  assign load_quintic = stage[5];

  assign magnitude_operand = {1'b0, magnitude};
  assign fourth_operand = {1'b0, fourth};

  // one multiplier pair forms the squares, then the cubic terms two cycles later
  assign square_operand_real = load_squares ? aligned[15:0] : magnitude_operand;
  assign square_operand_imag = load_squares ? aligned[31:16] : magnitude_operand;

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) u_square_real (
    .clk    (clk),
    .enable (load_squares || load_cubic_products),
    .a      (aligned[15:0]),
    .b      (square_operand_real),
    .negate (1'b0),
    .sum    (square_sum_real),
    .carry  (square_carry_real)
  );

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33)) u_square_imag (
    .clk    (clk),
    .enable (load_squares || load_cubic_products),
    .a      (aligned[31:16]),
    .b      (square_operand_imag),
    .negate (1'b0),
    .sum    (square_sum_imag),
    .carry  (square_carry_imag)
  );

  carry_save_tree #(.WIDTH(33), .ROWS(4)) u_square_total (
    .rows  ({square_sum_real, square_carry_real, square_sum_imag, square_carry_imag}),
    .sum   (square_total_sum),
    .carry (square_total_carry)
  );

  assign square_total = square_total_sum + square_total_carry;

  always_ff @(posedge clk) begin
    if (load_magnitude) begin
      if (square_total[32:15] > 18'd32767)
        magnitude <= 15'h7fff;
      else
        magnitude <= square_total[29:15];
    end
  end

  // fourth power
  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) u_fourth (
    .clk    (clk),
    .enable (load_cubic_products),
    .a      (magnitude_operand),
    .b      (magnitude_operand),
    .negate (1'b0),
    .sum    (fourth_sum),
    .carry  (fourth_carry)
  );

  assign fourth_total = fourth_sum + fourth_carry;
  assign cubic_real = square_sum_real + square_carry_real;
  assign cubic_imag = square_sum_imag + square_carry_imag;

  always_ff @(posedge clk) begin
    if (load_cubic) begin
      fourth <= fourth_total[29:15];
      cubic[15:0] <= cubic_real[30:15];
      cubic[31:16] <= cubic_imag[30:15];
    end
  end

  // hold the aligned sample for the quintic product and the term bank
  always_ff @(posedge clk) begin
    if (load_cubic_products)
      delayed <= aligned;
  end

  // quintic terms
  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) u_quintic_real (
    .clk    (clk),
    .enable (load_quintic_products),
    .a      (delayed[15:0]),
    .b      (fourth_operand),
    .negate (1'b0),
    .sum    (quintic_sum_real),
    .carry  (quintic_carry_real)
  );

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) u_quintic_imag (
    .clk    (clk),
    .enable (load_quintic_products),
    .a      (delayed[31:16]),
    .b      (fourth_operand),
    .negate (1'b0),
    .sum    (quintic_sum_imag),
    .carry  (quintic_carry_imag)
  );

  assign quintic_real = quintic_sum_real + quintic_carry_real;
  assign quintic_imag = quintic_sum_imag + quintic_carry_imag;
  assign quintic[15:0] = quintic_real[30:15];
  assign quintic[31:16] = quintic_imag[30:15];

  // term bank of the newest complete sample
  always_ff @(posedge clk) begin
    if (load_quintic) begin
      current_linear <= delayed;
      current_cubic <= cubic;
      current_quintic <= quintic;
    end
  end

endmodule
