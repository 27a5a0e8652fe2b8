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

  // the tree's outputs hold constants wherever only the constant row and empty bits meet
  localparam logic [2*WIDTH-1:0] FIXED = fixed_bits(1'b0);
  localparam logic [2*WIDTH-1:0] FIXED_VALUE = fixed_bits(1'b1);
  localparam logic [WIDTH-1:0] SUM_FIXED = FIXED[WIDTH-1:0];
  localparam logic [WIDTH-1:0] CARRY_FIXED = FIXED[2*WIDTH-1:WIDTH];
  localparam logic [WIDTH-1:0] SUM_VALUE = FIXED_VALUE[WIDTH-1:0];
  localparam logic [WIDTH-1:0] CARRY_VALUE = FIXED_VALUE[2*WIDTH-1:WIDTH];
  localparam int SUM_LIVE = live_index(SUM_FIXED, WIDTH);
  localparam int CARRY_LIVE = live_index(CARRY_FIXED, WIDTH);

  wire  [SUM_LIVE-1:0]        sum_next;
  wire  [CARRY_LIVE-1:0]      carry_next;
  logic [SUM_LIVE-1:0]        live_sum;
  logic [CARRY_LIVE-1:0]      live_carry;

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

  // only the bits that vary are registered, the others are tied to their value
  for (genvar j = 0; j < WIDTH; j++) begin : g_bit
    if (SUM_FIXED[j]) begin : g_sum_fixed
      assign sum[j] = SUM_VALUE[j];
    end else begin : g_sum_live
      assign sum_next[live_index(SUM_FIXED, j)] = tree_sum[j];
      assign sum[j] = live_sum[live_index(SUM_FIXED, j)];
    end

    if (CARRY_FIXED[j]) begin : g_carry_fixed
      assign carry[j] = CARRY_VALUE[j];
    end else begin : g_carry_live
      assign carry_next[live_index(CARRY_FIXED, j)] = tree_carry[j];
      assign carry[j] = live_carry[live_index(CARRY_FIXED, j)];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      live_sum <= sum_next;
      live_carry <= carry_next;
    end
  end

  // three-valued copy of the rows and of the tree's levels, giving the
  // mask of constant output bits, or their values when value_wanted is set
  function automatic logic [1:0][WIDTH-1:0] fixed_bits(input logic value_wanted);
    logic [ROWS-1:0][WIDTH-1:0] known;
    logic [ROWS-1:0][WIDTH-1:0] value;
    logic [ROWS-1:0][WIDTH-1:0] next_known;
    logic [ROWS-1:0][WIDTH-1:0] next_value;
    logic [WIDTH-1:0]           zeros;
    logic [WIDTH-1:0]           ones;
    int                         count;
    int                         groups;

    known = '0;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      known[i] = ~(WIDTH'({(A_WIDTH + 1){1'b1}}) << (2 * i));
      known[DIGITS] = known[DIGITS] | (WIDTH'(2'b10) << (2 * i));
    end
    known[DIGITS] = known[DIGITS] | ~(WIDTH'({(2 * DIGITS){1'b1}}));
    known[DIGITS+1] = '1;
    value[DIGITS+1] = sign_constant();

    count = ROWS;
    while (count > 2) begin
      groups = count / 3;
      next_known = '0;
      next_value = '0;
      for (int g = 0; g < groups; g++) begin
        next_known[2*g] = known[3*g] & known[3*g+1] & known[3*g+2];
        next_value[2*g] = value[3*g] ^ value[3*g+1] ^ value[3*g+2];
        zeros = 0;
        ones = 0;
        for (int r = 0; r < 3; r++) begin
          for (int s = r + 1; s < 3; s++) begin
            zeros = zeros | (known[3*g+r] & ~value[3*g+r] & known[3*g+s] & ~value[3*g+s]);
            ones = ones | (known[3*g+r] & value[3*g+r] & known[3*g+s] & value[3*g+s]);
          end
        end
        next_known[2*g+1] = ((zeros | ones) << 1) | WIDTH'(1);
        next_value[2*g+1] = ones << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_known[2*groups+r-3*groups] = known[r];
        next_value[2*groups+r-3*groups] = value[r];
      end
      known = next_known;
      value = next_value;
      count = count - groups;
    end

    if (value_wanted)
      return {value[1] & known[1], value[0] & known[0]};
    else
      return {known[1], known[0]};
  endfunction

  function automatic int live_index(input logic [WIDTH-1:0] fixed, input int position);
    int index;
    index = 0;
    for (int j = 0; j < position; j++)
      index = index + (fixed[j] ? 0 : 1);
    return index;
  endfunction

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++)
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    return total;
  endfunction

endmodule
