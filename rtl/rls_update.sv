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
  output logic                 write,
  output logic [2:0]           write_index,
  output logic [47:0]          write_value,
  output logic                 active
);


  typedef enum logic [2:0] {
    IDLE,
    DETERMINANT,
    NORMALISE,
    DIVIDE,
    SCALE
  } refresh_state_t;

  // inverse matrix, p10 is the conjugate of p01
  logic                   inverse_valid;
  logic signed [17:0]     p00;
  logic signed [17:0]     p11;
  logic signed [17:0]     p01_real;
  logic signed [17:0]     p01_imag;

  logic                   gain_enable;
  logic                   gain_issue;
  logic [23:0]            held_linear_real;
  logic [23:0]            held_linear_imag;
  logic [23:0]            held_delayed_real;
  logic [23:0]            held_delayed_imag;
  logic [23:0]            gain_operand_real;
  logic [23:0]            gain_operand_imag;
  logic [17:0]            matrix_operand_real;
  logic [17:0]            matrix_operand_imag;
  logic signed [23:0]     gain_g_real;
  logic signed [23:0]     gain_g_imag;
  logic signed [17:0]     gain_p_real;
  logic signed [17:0]     gain_p_imag;
  logic                   gain_operands_valid;
  logic                   gain_parts_valid;
  logic [42:0]            sum_real_real;
  logic [42:0]            carry_real_real;
  logic [42:0]            sum_imag_imag;
  logic [42:0]            carry_imag_imag;
  logic [42:0]            sum_imag_real;
  logic [42:0]            carry_imag_real;
  logic [42:0]            sum_real_imag;
  logic [42:0]            carry_real_imag;
  logic [42:0]            total_sum_real;
  logic [42:0]            total_carry_real;
  logic [42:0]            total_sum_imag;
  logic [42:0]            total_carry_imag;
  logic signed [42:0]     gain_product_real;
  logic signed [42:0]     gain_product_imag;
  logic signed [42:0]     first_real;
  logic signed [42:0]     first_imag;
  logic signed [43:0]     step_sum_real;
  logic signed [43:0]     step_sum_imag;
  logic [4:0]             step_shift;
  logic signed [24:0]     step_real;
  logic signed [24:0]     step_imag;
  logic [2:0]             step_index;
  logic [47:0]            selected;

  refresh_state_t         refresh_state;
  logic [2:0]             refresh_step;
  logic [20:0]            value_a;
  logic [20:0]            value_d;
  logic signed [22:0]     value_cross_real;
  logic signed [22:0]     value_cross_imag;
  logic signed [23:0]     refresh_operand_a;
  logic signed [32:0]     refresh_operand_b;
  logic signed [23:0]     refresh_a;
  logic signed [32:0]     refresh_b;
  logic                   refresh_issue;
  logic                   refresh_operands_valid;
  logic                   refresh_parts_valid;
  logic [56:0]            refresh_sum_rows;
  logic [56:0]            refresh_carry_rows;
  logic signed [56:0]     refresh_product;
  logic signed [44:0]     determinant;
  logic signed [44:0]     determinant_clamped;
  logic [4:0]             scale_shift;
  logic [5:0]             determinant_length;
  logic [15:0]            divisor;
  logic                   divide_start;
  logic                   divide_done;
  logic [31:0]            inverse_scale;
  logic signed [17:0]     scaled;

  // gain step, d0 = p00 g0 + p01 g3 and d3 = p10 g0 + p11 g3
  always_ff @(posedge clk) begin
    if (rst)
      gain_enable <= 1'b0;
    else if (tag_last[20])
      gain_enable <= block_update && inverse_valid;
  end

  always_ff @(posedge clk) begin
    if (tag_last[21]) begin
      held_linear_real <= gradient_real[0][37:14];
      held_linear_imag <= gradient_imag[0][37:14];
      held_delayed_real <= gradient_real[3][37:14];
      held_delayed_imag <= gradient_imag[3][37:14];
    end
  end

  assign gain_issue = gain_enable && |tag_last[24:21];

  always_comb begin
    gain_operand_real = held_delayed_real;
    gain_operand_imag = held_delayed_imag;
    matrix_operand_real = p11;
    matrix_operand_imag = '0;
    if (tag_last[21]) begin
      gain_operand_real = gradient_real[0][37:14];
      gain_operand_imag = gradient_imag[0][37:14];
      matrix_operand_real = p00;
    end else if (tag_last[22]) begin
      matrix_operand_real = p01_real;
      matrix_operand_imag = p01_imag;
    end else if (tag_last[23]) begin
      gain_operand_real = held_linear_real;
      gain_operand_imag = held_linear_imag;
      matrix_operand_real = p01_real;
      matrix_operand_imag = -p01_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_issue) begin
      gain_g_real <= gain_operand_real;
      gain_g_imag <= gain_operand_imag;
      gain_p_real <= matrix_operand_real;
      gain_p_imag <= matrix_operand_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_operands_valid <= 1'b0;
      gain_parts_valid <= 1'b0;
    end else begin
      gain_operands_valid <= gain_issue;
      gain_parts_valid <= gain_operands_valid;
    end
  end

  partial_products #(.A_WIDTH(24), .B_WIDTH(18), .WIDTH(43)) u_gain_real_real (
    .clk    (clk),
    .enable (gain_operands_valid),
    .a      (gain_g_real),
    .b      (gain_p_real),
    .negate (1'b0),
    .sum    (sum_real_real),
    .carry  (carry_real_real)
  );

  partial_products #(.A_WIDTH(24), .B_WIDTH(18), .WIDTH(43)) u_gain_imag_imag (
    .clk    (clk),
    .enable (gain_operands_valid),
    .a      (gain_g_imag),
    .b      (gain_p_imag),
    .negate (1'b1),
    .sum    (sum_imag_imag),
    .carry  (carry_imag_imag)
  );

  partial_products #(.A_WIDTH(24), .B_WIDTH(18), .WIDTH(43)) u_gain_imag_real (
    .clk    (clk),
    .enable (gain_operands_valid),
    .a      (gain_g_imag),
    .b      (gain_p_real),
    .negate (1'b0),
    .sum    (sum_imag_real),
    .carry  (carry_imag_real)
  );

  partial_products #(.A_WIDTH(24), .B_WIDTH(18), .WIDTH(43)) u_gain_real_imag (
    .clk    (clk),
    .enable (gain_operands_valid),
    .a      (gain_g_real),
    .b      (gain_p_imag),
    .negate (1'b0),
    .sum    (sum_real_imag),
    .carry  (carry_real_imag)
  );

  carry_save_tree #(.WIDTH(43), .ROWS(4)) u_total_real (
    .rows  ({sum_real_real, carry_real_real, sum_imag_imag, carry_imag_imag}),
    .sum   (total_sum_real),
    .carry (total_carry_real)
  );

  carry_save_tree #(.WIDTH(43), .ROWS(4)) u_total_imag (
    .rows  ({sum_imag_real, carry_imag_real, sum_real_imag, carry_real_imag}),
    .sum   (total_sum_imag),
    .carry (total_carry_imag)
  );

  always_ff @(posedge clk) begin
    if (gain_parts_valid) begin
      gain_product_real <= total_sum_real + total_carry_real;
      gain_product_imag <= total_sum_imag + total_carry_imag;
    end
  end

  // pair the products, shift, then accumulate and saturate
  always_ff @(posedge clk) begin
    if (tag_last[24] || tag_last[26]) begin
      first_real <= gain_product_real;
      first_imag <= gain_product_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_last[25] || tag_last[27]) begin
      step_sum_real <= 44'(first_real) + 44'(gain_product_real);
      step_sum_imag <= 44'(first_imag) + 44'(gain_product_imag);
    end
  end

  assign step_shift = 5'd10 + 5'(rls_shift);

  always_ff @(posedge clk) begin
    if (tag_last[26] || tag_last[28]) begin
      step_real <= clamp(step_sum_real >>> step_shift);
      step_imag <= clamp(step_sum_imag >>> step_shift);
      step_index <= tag_last[26] ? 3'd0 : 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      write <= 1'b0;
    else
      write <= gain_enable && (tag_last[26] || tag_last[28]);
  end

  assign write_index = step_index;
  assign selected = coefficient[step_index];
  assign write_value[23:0] = saturate(26'(signed'(selected[23:0])) + 26'(step_real));
  assign write_value[47:24] = saturate(26'(signed'(selected[47:24])) + 26'(step_imag));
  assign active = gain_enable && |tag_last[29:21];

  // matrix refresh over the following block
  always_ff @(posedge clk) begin
    if (tag_last[8]) begin
      value_a <= 21'(power_current) + 21'(regularization);
      value_d <= 21'(power_previous) + 21'(regularization);
      value_cross_real <= cross_real;
      value_cross_imag <= cross_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || abort) begin
      refresh_state <= IDLE;
      refresh_step <= '0;
      inverse_valid <= 1'b0;
    end else begin
      case (refresh_state)
        IDLE: begin
          refresh_step <= '0;
          if (tag_last[25] && block_valid)
            refresh_state <= DETERMINANT;
        end
        DETERMINANT: begin
          refresh_step <= refresh_step + 3'd1;
          if (refresh_step == 3'd5) begin
            refresh_step <= '0;
            refresh_state <= NORMALISE;
          end
        end
        NORMALISE: begin
          refresh_step <= refresh_step + 3'd1;
          if (refresh_step == 3'd1) begin
            refresh_step <= '0;
            refresh_state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_done)
            refresh_state <= SCALE;
        end
        default: begin
          refresh_step <= refresh_step + 3'd1;
          if (refresh_step == 3'd6) begin
            refresh_state <= IDLE;
            inverse_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && tag_last[25] && block_valid)
      assert (refresh_state == IDLE)
        else $error("matrix refresh still running at the end of the next block");
  end

  // refresh multiplier operands
  always_comb begin
    refresh_issue = 1'b0;
    refresh_operand_a = 24'(value_a);
    refresh_operand_b = 33'(value_d);
    if (refresh_state == DETERMINANT && refresh_step < 3'd3) begin
      refresh_issue = 1'b1;
      if (refresh_step == 3'd1) begin
        refresh_operand_a = 24'(value_cross_real);
        refresh_operand_b = 33'(value_cross_real);
      end else if (refresh_step == 3'd2) begin
        refresh_operand_a = 24'(value_cross_imag);
        refresh_operand_b = 33'(value_cross_imag);
      end
    end
    if (refresh_state == SCALE && refresh_step < 3'd4) begin
      refresh_issue = 1'b1;
      refresh_operand_b = 33'(inverse_scale);
      case (refresh_step)
        3'd0: refresh_operand_a = 24'(value_d);
        3'd1: refresh_operand_a = 24'(value_a);
        3'd2: refresh_operand_a = -24'(value_cross_real);
        default: refresh_operand_a = 24'(value_cross_imag);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_issue) begin
      refresh_a <= refresh_operand_a;
      refresh_b <= refresh_operand_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_operands_valid <= 1'b0;
      refresh_parts_valid <= 1'b0;
    end else begin
      refresh_operands_valid <= refresh_issue;
      refresh_parts_valid <= refresh_operands_valid;
    end
  end

  partial_products #(.A_WIDTH(33), .B_WIDTH(24), .WIDTH(57)) u_refresh (
    .clk    (clk),
    .enable (refresh_operands_valid),
    .a      (refresh_b),
    .b      (refresh_a),
    .negate (1'b0),
    .sum    (refresh_sum_rows),
    .carry  (refresh_carry_rows)
  );

  always_ff @(posedge clk) begin
    if (refresh_parts_valid)
      refresh_product <= refresh_sum_rows + refresh_carry_rows;
  end

  // determinant, a d - |R01|^2, with products ready three cycles after issue
  always_ff @(posedge clk) begin
    if (refresh_state == DETERMINANT) begin
      if (refresh_step == 3'd3)
        determinant <= 45'(refresh_product);
      else if (refresh_step == 3'd4 || refresh_step == 3'd5)
        determinant <= determinant - 45'(refresh_product);
    end
    if (refresh_state == NORMALISE && refresh_step == 3'd0) begin
      determinant <= determinant_clamped;
      if (determinant_length > 6'd16)
        scale_shift <= 5'(determinant_length - 6'd16);
      else
        scale_shift <= '0;
    end
  end

  assign determinant_clamped = determinant < 45'sd1 ? 45'sd1 : determinant;

  always_comb begin
    determinant_length = 6'd1;
    for (int i = 0; i < 44; i++) begin
      if (determinant_clamped[i])
        determinant_length = 6'(i + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_state == NORMALISE && refresh_step == 3'd1)
      divisor <= 16'(determinant >>> scale_shift);
  end

  always_ff @(posedge clk) begin
    if (rst)
      divide_start <= 1'b0;
    else
      divide_start <= refresh_state == NORMALISE && refresh_step == 3'd1;
  end

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst      (rst),
    .start    (divide_start),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (inverse_scale)
  );

  assign scaled = saturate_symmetric(refresh_product >>> scale_shift);

  always_ff @(posedge clk) begin
    if (refresh_state == SCALE) begin
      case (refresh_step)
        3'd3: p00 <= scaled;
        3'd4: p11 <= scaled;
        3'd5: p01_real <= scaled;
        3'd6: p01_imag <= scaled;
        default: ;
      endcase
    end
  end

  function automatic logic signed [24:0] clamp(input logic signed [43:0] value);
    if (value > 44'sd16777215)
      return 25'sd16777215;
    else if (value < -44'sd16777216)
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

  function automatic logic signed [17:0] saturate_symmetric(input logic signed [56:0] value);
    if (value > 57'sd131071)
      return 18'sd131071;
    else if (value < -57'sd131071)
      return -18'sd131071;
    else
      return value[17:0];
  endfunction

endmodule
