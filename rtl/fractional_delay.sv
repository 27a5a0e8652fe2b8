module fractional_delay (
  input  logic        clk,
  input  logic [2:0]  load_taps,
  input  logic [2:0]  load_sums,
  input  logic [31:0] feedback_sample,
  input  logic [15:0] tap0,
  input  logic [15:0] tap1,
  input  logic [15:0] tap2,
  output logic [31:0] aligned
);

  logic [15:0]            tap;
  logic                   multiply;
  logic [33:0]            sum_rows_real;
  logic [33:0]            carry_rows_real;
  logic [33:0]            sum_rows_imag;
  logic [33:0]            carry_rows_imag;
  logic signed [33:0]     sum_real;
  logic signed [33:0]     sum_imag;
  logic signed [33:0]     older_real;
  logic signed [33:0]     older_imag;
  logic [33:0]            older_sum_real;
  logic [33:0]            older_carry_real;
  logic [33:0]            older_sum_imag;
  logic [33:0]            older_carry_imag;
  logic signed [33:0]     oldest_real;
  logic signed [33:0]     oldest_imag;
  logic signed [33:0]     total_real;
  logic signed [33:0]     total_imag;
  logic [3:0][33:0]       three_sum;
  logic [3:0][33:0]       three_carry;

  // one multiplier pair takes the three taps in turn, newest tap first
  always_ff @(posedge clk) begin
    if (load_taps[0])
      tap <= tap2;
    else if (load_taps[1])
      tap <= tap1;
    else if (load_taps[2])
      tap <= tap0;
  end

  always_ff @(posedge clk) begin
    multiply <= |load_taps;
  end

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_real (
    .clk    (clk),
    .enable (multiply),
    .a      (feedback_sample[15:0]),
    .b      (tap),
    .negate (1'b0),
    .sum    (sum_rows_real),
    .carry  (carry_rows_real)
  );

  partial_products #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(34)) u_imag (
    .clk    (clk),
    .enable (multiply),
    .a      (feedback_sample[31:16]),
    .b      (tap),
    .negate (1'b0),
    .sum    (sum_rows_imag),
    .carry  (carry_rows_imag)
  );

  assign sum_real = sum_rows_real + carry_rows_real;
  assign sum_imag = sum_rows_imag + carry_rows_imag;

  // transposed form, so the older taps are summed while their samples pass
  carry_save_tree #(.WIDTH(34), .ROWS(3)) u_total_real (
    .rows  ({sum_rows_real, carry_rows_real, older_real}),
    .sum   (three_sum[0]),
    .carry (three_carry[0])
  );

  carry_save_tree #(.WIDTH(34), .ROWS(3)) u_total_imag (
    .rows  ({sum_rows_imag, carry_rows_imag, older_imag}),
    .sum   (three_sum[1]),
    .carry (three_carry[1])
  );

  carry_save_tree #(.WIDTH(34), .ROWS(3)) u_older_real (
    .rows  ({sum_rows_real, carry_rows_real, oldest_real}),
    .sum   (three_sum[2]),
    .carry (three_carry[2])
  );

  carry_save_tree #(.WIDTH(34), .ROWS(3)) u_older_imag (
    .rows  ({sum_rows_imag, carry_rows_imag, oldest_imag}),
    .sum   (three_sum[3]),
    .carry (three_carry[3])
  );

  assign total_real = three_sum[0] + three_carry[0];
  assign total_imag = three_sum[1] + three_carry[1];

  always_ff @(posedge clk) begin
    if (load_sums[0]) begin
      aligned[15:0] <= saturate(total_real >>> 14);
      aligned[31:16] <= saturate(total_imag >>> 14);
    end
  end

  // the middle sum stays in carry-save form for a cycle, because the next sample needs it only three cycles later
  always_ff @(posedge clk) begin
    if (load_sums[1]) begin
      older_sum_real <= three_sum[2];
      older_carry_real <= three_carry[2];
      older_sum_imag <= three_sum[3];
      older_carry_imag <= three_carry[3];
    end
  end

  always_ff @(posedge clk) begin
    if (load_sums[2]) begin
      older_real <= older_sum_real + older_carry_real;
      older_imag <= older_sum_imag + older_carry_imag;
      oldest_real <= sum_real;
      oldest_imag <= sum_imag;
    end
  end

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767)
      return 16'h7fff;
    else if (value < -34'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
