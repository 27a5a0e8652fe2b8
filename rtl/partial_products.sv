module partial_products #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                      clk,
  input  logic                      enable,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic                      negate,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // radix-4 booth rows, a row of negation bits and a constant row, reduced to two rows by full adders
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  logic signed [2*DIGITS-1:0] extended;
  logic [2*DIGITS:0]          recoded;
  logic [A_WIDTH:0]           single;
  logic [A_WIDTH:0]           double;
  wire  [WIDTH-1:0]           negation;
  logic [WIDTH-1:0]           sign_correction;
  wire  [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;

  assign extended = b;
  assign recoded = {extended, 1'b0};
  assign single = {a[A_WIDTH-1], a};
  assign double = {a, 1'b0};

  // the product is negated by negating every digit, a zero digit then adds all ones plus one
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic             digit_negative;
    logic             digit_one;
    logic             digit_two;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] value;

    assign digit_negative = recoded[2*i+2] ^ negate;
    assign digit_one = recoded[2*i+1] ^ recoded[2*i];
    assign digit_two = (recoded[2*i+2] && !recoded[2*i+1] && !recoded[2*i]) || (!recoded[2*i+2] && recoded[2*i+1] && recoded[2*i]);
    assign magnitude = digit_one ? single : (digit_two ? double : '0);
    assign value = magnitude ^ {(A_WIDTH + 1){digit_negative}};

    // the inverted sign bit and the constant row stand in for the sign extension
    assign rows[i] = WIDTH'({!value[A_WIDTH], value[A_WIDTH-1:0]}) << (2 * i);
    assign negation[2*i] = digit_negative;
    if (2 * i + 1 < WIDTH) begin : g_gap
      assign negation[2*i+1] = 1'b0;
    end
  end

  if (2 * DIGITS < WIDTH) begin : g_negation_top
    assign negation[WIDTH-1:2*DIGITS] = '0;
  end

  assign rows[DIGITS] = negation;
  assign sign_correction = sign_constant();
  assign rows[DIGITS+1] = sign_correction;

  carry_save_tree #(.WIDTH(WIDTH), .ROWS(ROWS)) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      sum <= tree_sum;
      carry <= tree_carry;
    end
  end

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++)
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    return total;
  endfunction

endmodule
