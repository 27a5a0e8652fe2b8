module rls_update #(
  parameter int TAG_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 abort,
  input  logic [TAG_DEPTH-1:0] tag_last,
  input  logic                 block_valid,
  input  logic                 block_update,
  input  logic [2:0]           rls_shift,
  input  logic [19:0]          regularization,
  input  logic [19:0]          power_current,
  input  logic [19:0]          power_previous,
  input  logic [22:0]          cross_real,
  input  logic [22:0]          cross_imag,
  input  logic [5:0][37:0]     gradient_real,
  input  logic [5:0][37:0]     gradient_imag,
  input  logic [5:0][47:0]     coefficient,
  output logic                 coefficient_update,
  output logic                 write,
  output logic [2:0]           write_index,
  output logic [47:0]          write_value,
  output logic                 active
);

  localparam int WIDTH = 47;

  logic                          valid_seen;
  logic                          phase_settled;

  logic [20:0]                   sum_a;
  logic [20:0]                   sum_d;
  logic [20:0]                   value_a;
  logic [20:0]                   value_d;
  logic signed [22:0]            value_cross_real;
  logic signed [22:0]            value_cross_imag;

  logic signed [23:0]            multiplicand [6];
  logic signed [17:0]            multiplier [6];
  logic signed [17:0]            booth_operand [6];
  logic [5:0]                    negate;
  logic                          issue;
  logic [5:0][WIDTH-1:0]         row_sum;
  logic [5:0][WIDTH-1:0]         row_carry;

  logic [WIDTH-1:0]              determinant_tree_sum;
  logic [WIDTH-1:0]              determinant_tree_carry;
  logic [WIDTH-1:0]              determinant_sum;
  logic [WIDTH-1:0]              determinant_carry;
  logic signed [WIDTH-1:0]       determinant;
  logic [WIDTH-2:0]              above;
  logic [5:0]                    leading_one;
  logic [WIDTH-2:0]              determinant_clamped;
  logic [5:0]                    scale_shift;
  logic [15:0]                   divisor;
  logic [16:0]                   inverse_scale;

  logic signed [40:0]            scale_product [4];
  logic signed [17:0]            scaled [4];
  logic signed [17:0]            p11;

  logic [WIDTH-1:0]              total_sum_real;
  logic [WIDTH-1:0]              total_carry_real;
  logic [WIDTH-1:0]              total_sum_imag;
  logic [WIDTH-1:0]              total_carry_imag;
  logic [WIDTH-3:2]              reduced_sum_real;
  logic [WIDTH-3:2]              reduced_carry_real;
  logic [WIDTH-3:2]              reduced_sum_imag;
  logic [WIDTH-3:2]              reduced_carry_imag;
  logic [WIDTH-1:0]              step_total_real;
  logic [WIDTH-1:0]              step_total_imag;
  logic signed [WIDTH-11:0]      step_sum_real;
  logic signed [WIDTH-11:0]      step_sum_imag;
  logic signed [24:0]            step_real;
  logic signed [24:0]            step_imag;
  logic [2:0]                    step_index;
  logic [47:0]                   selected;

  // a block updates only when every one of its samples used a phase of this capture
  always_ff @(posedge clk) begin
    if (rst || start) begin
      valid_seen <= 1'b0;
      phase_settled <= 1'b0;
      coefficient_update <= 1'b0;
    end else begin
      if (tag_last[10])
        coefficient_update <= block_update && phase_settled;
      if (tag_last[11]) begin
        phase_settled <= valid_seen;
        valid_seen <= valid_seen || block_valid;
      end
    end
  end

  // matrix sums of this block
  assign sum_a = 21'(power_current) + 21'(regularization);
  assign sum_d = 21'(power_previous) + 21'(regularization);

  always_ff @(posedge clk) begin
    if (tag_last[8]) begin
      value_a <= sum_a;
      value_d <= sum_d;
      value_cross_real <= cross_real;
      value_cross_imag <= cross_imag;
    end
  end

  // six multipliers serve the determinant, the matrix scaling and the two gain cycles in turn
  always_ff @(posedge clk) begin
    if (tag_last[8]) begin
      multiplicand[0] <= 24'(sum_a);
      multiplicand[1] <= 24'(sum_a);
      multiplicand[2] <= 24'(signed'(cross_real));
      multiplicand[3] <= 24'(signed'(cross_imag));
      multiplicand[4] <= 24'(signed'(cross_imag));
      multiplicand[5] <= 24'(signed'(cross_real));
    end else if (tag_last[20]) begin
      multiplicand[0] <= 24'(value_d);
      multiplicand[1] <= 24'(value_a);
      multiplicand[2] <= -24'(value_cross_real);
      multiplicand[3] <= 24'(value_cross_imag);
    end else if (tag_last[21]) begin
      multiplicand[0] <= gradient_real[0][37:14];
      multiplicand[1] <= gradient_imag[0][37:14];
      multiplicand[2] <= gradient_real[3][37:14];
      multiplicand[3] <= gradient_imag[3][37:14];
      multiplicand[4] <= gradient_imag[3][37:14];
      multiplicand[5] <= gradient_real[3][37:14];
    end else if (tag_last[24]) begin
      multiplicand[0] <= multiplicand[2];
      multiplicand[1] <= multiplicand[3];
      multiplicand[2] <= multiplicand[0];
      multiplicand[3] <= multiplicand[1];
      multiplicand[4] <= multiplicand[1];
      multiplicand[5] <= multiplicand[0];
    end
  end

  // the determinant splits d and R01 at bit 17, so its products fit 24 by 18 bits
  always_ff @(posedge clk) begin
    if (tag_last[8]) begin
      multiplier[0] <= {1'b0, sum_d[16:0]};
      multiplier[1] <= 18'(sum_d[20:17]);
      multiplier[2] <= {1'b0, cross_real[16:0]};
      multiplier[3] <= {1'b0, cross_imag[16:0]};
      multiplier[4] <= 18'(signed'(cross_imag[22:17]));
      multiplier[5] <= 18'(signed'(cross_real[22:17]));
    end else if (tag_last[23]) begin
      multiplier[0] <= scaled[0];
      multiplier[1] <= scaled[0];
      multiplier[2] <= scaled[2];
      multiplier[3] <= scaled[2];
      multiplier[4] <= scaled[3];
      multiplier[5] <= scaled[3];
    end else if (tag_last[24]) begin
      multiplier[0] <= p11;
      multiplier[1] <= p11;
    end
  end

  // p01 g3 takes -p01i g3i into the real part, conj(p01) g0 takes -p01i g0r into the imaginary part
  assign negate[0] = 1'b0;
  assign negate[1] = 1'b0;
  assign negate[2] = tag_last[9];
  assign negate[3] = tag_last[9];
  assign negate[4] = tag_last[9] || tag_last[24];
  assign negate[5] = tag_last[9] || tag_last[25];
  assign issue = tag_last[9] || tag_last[21] || tag_last[24] || tag_last[25];

  for (genvar k = 0; k < 6; k++) begin : g_multiplier
    assign booth_operand[k] = tag_last[21] ? 18'({1'b0, inverse_scale}) : multiplier[k];

    partial_products #(.A_WIDTH(24), .B_WIDTH(18), .WIDTH(WIDTH)) u_partial_products (
      .clk    (clk),
      .enable (issue),
      .a      (multiplicand[k]),
      .b      (booth_operand[k]),
      .negate (negate[k]),
      .sum    (row_sum[k]),
      .carry  (row_carry[k])
    );
  end

  // determinant, a d - |R01|^2
  carry_save_tree #(.WIDTH(WIDTH), .ROWS(12)) u_determinant_tree (
    .rows  ({row_sum[0], row_carry[0], row_sum[1] << 17, row_carry[1] << 17,
             row_sum[2], row_carry[2], row_sum[3], row_carry[3],
             row_sum[4] << 17, row_carry[4] << 17, row_sum[5] << 17, row_carry[5] << 17}),
    .sum   (determinant_tree_sum),
    .carry (determinant_tree_carry)
  );

  always_ff @(posedge clk) begin
    if (tag_last[10]) begin
      determinant_sum <= determinant_tree_sum;
      determinant_carry <= determinant_tree_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_last[11])
      determinant <= determinant_sum + determinant_carry;
  end

  // clamp to 1, then normalise to 16 bits with the leading one in bit 15
  always_comb begin
    above[WIDTH-2] = 1'b0;
    for (int i = WIDTH - 3; i >= 0; i--)
      above[i] = above[i+1] || determinant[i+1];
    leading_one = '0;
    for (int i = 0; i < WIDTH - 1; i++)
      leading_one = leading_one | ((determinant[i] && !above[i]) ? 6'(i) : 6'd0);
  end

  always_ff @(posedge clk) begin
    if (tag_last[12]) begin
      if (determinant[WIDTH-1] || determinant == '0) begin
        determinant_clamped <= (WIDTH-1)'(1);
        scale_shift <= '0;
      end else begin
        determinant_clamped <= determinant[WIDTH-2:0];
        scale_shift <= leading_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_last[13])
      divisor <= 16'({determinant_clamped, 15'b0} >> scale_shift);
  end

  // six digits in cycles 15 to 20, so rcp is ready for the scaling in cycle 21
  reciprocal u_reciprocal (
    .clk      (clk),
    .start    (tag_last[14]),
    .iterate  (|tag_last[20:15]),
    .divisor  (divisor),
    .quotient (inverse_scale)
  );

  // matrix entries d rcp, a rcp, -R01I rcp and R01Q rcp, shifted and clamped
  for (genvar k = 0; k < 4; k++) begin : g_scale
    always_ff @(posedge clk) begin
      if (tag_last[22])
        scale_product[k] <= 41'(row_sum[k] + row_carry[k]);
    end

    assign scaled[k] = saturate_symmetric($signed({scale_product[k], 15'b0}) >>> scale_shift);
  end

  always_ff @(posedge clk) begin
    if (tag_last[23])
      p11 <= scaled[1];
  end

  // gain step, d0 = p00 g0 + p01 g3 in the first cycle and d3 = p11 g3 + p10 g0 in the second
  carry_save_tree #(.WIDTH(WIDTH), .ROWS(6)) u_total_real (
    .rows  ({row_sum[0], row_carry[0], row_sum[2], row_carry[2], row_sum[4], row_carry[4]}),
    .sum   (total_sum_real),
    .carry (total_carry_real)
  );

  carry_save_tree #(.WIDTH(WIDTH), .ROWS(6)) u_total_imag (
    .rows  ({row_sum[1], row_carry[1], row_sum[3], row_carry[3], row_sum[5], row_carry[5]}),
    .sum   (total_sum_imag),
    .carry (total_carry_imag)
  );

  // the constant rows of the partial products leave zeros in sum bits 46:45,
  // ones in carry bits 46:45 and zeros in carry bits 1:0, so those bits are
  // not registered. Sum bits 1:0 are dropped with them, as no carry leaves
  // them and the step shift discards them.
  always_ff @(posedge clk) begin
    if (tag_last[25] || tag_last[26]) begin
      reduced_sum_real <= total_sum_real[WIDTH-3:2];
      reduced_carry_real <= total_carry_real[WIDTH-3:2];
      reduced_sum_imag <= total_sum_imag[WIDTH-3:2];
      reduced_carry_imag <= total_carry_imag[WIDTH-3:2];
    end
  end

  assign step_total_real = {2'b00, reduced_sum_real, 2'b00} + {2'b11, reduced_carry_real, 2'b00};
  assign step_total_imag = {2'b00, reduced_sum_imag, 2'b00} + {2'b11, reduced_carry_imag, 2'b00};

  // the fixed ten bits of the step shift are taken before the register
  always_ff @(posedge clk) begin
    if (tag_last[26] || tag_last[27]) begin
      step_sum_real <= step_total_real[WIDTH-1:10];
      step_sum_imag <= step_total_imag[WIDTH-1:10];
    end
  end

  // shift, then accumulate and saturate
  always_ff @(posedge clk) begin
    if (tag_last[27] || tag_last[28]) begin
      step_real <= clamp(WIDTH'(step_sum_real >>> rls_shift));
      step_imag <= clamp(WIDTH'(step_sum_imag >>> rls_shift));
      step_index <= tag_last[27] ? 3'd0 : 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      write <= 1'b0;
    else
      write <= coefficient_update && (tag_last[27] || tag_last[28]);
  end

  assign write_index = step_index;
  assign selected = coefficient[step_index];
  assign write_value[23:0] = saturate(26'(signed'(selected[23:0])) + 26'(step_real));
  assign write_value[47:24] = saturate(26'(signed'(selected[47:24])) + 26'(step_imag));
  assign active = coefficient_update && |tag_last[29:21];

  // a step beyond 25 bits saturates the coefficient either way
  function automatic logic signed [24:0] clamp(input logic signed [WIDTH-1:0] value);
    if (!value[WIDTH-1] && |value[WIDTH-2:24])
      return 25'sd16777215;
    else if (value[WIDTH-1] && !(&value[WIDTH-2:24]))
      return -25'sd16777216;
    else
      return value[24:0];
  endfunction

  function automatic logic [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd8388607)
      return 24'h7fffff;
    else if (value < -26'sd8388608)
      return 24'h800000;
    else
      return value[23:0];
  endfunction

  function automatic logic signed [17:0] saturate_symmetric(input logic signed [55:0] value);
    if (!value[55] && |value[54:17])
      return 18'sd131071;
    else if (value[55] && (!(&value[54:17]) || value[16:0] == '0))
      return -18'sd131071;
    else
      return value[17:0];
  endfunction

endmodule
