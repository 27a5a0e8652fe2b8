module reciprocal (
  input  logic        clk,
  input  logic        start,
  input  logic        iterate,
  input  logic [15:0] divisor,
  output logic [16:0] quotient
);

  logic [15:0]        single;
  logic [17:0]        triple;
  logic [18:0]        quintuple;
  logic [18:0]        septuple;
  logic [15:0]        remainder;
  logic [16:0]        digits;
  logic [18:0]        trial;
  logic [7:1][18:0]   multiple;
  logic [7:1][19:0]   difference;
  logic [7:1]         fits;
  logic [7:0]         chosen;
  logic [7:0][2:0]    digit_sum;
  logic [7:0][15:0]   remainder_sum;
  logic [2:0]         digit;
  logic [15:0]        remainder_next;

  // odd multiples of the divisor, once per division
  always_ff @(posedge clk) begin
    if (start) begin
      single <= divisor;
      triple <= 18'(divisor) + {1'b0, divisor, 1'b0};
      quintuple <= 19'(divisor) + {1'b0, divisor, 2'b00};
      septuple <= {divisor, 3'b000} - 19'(divisor);
    end
  end

  // radix-8 restoring division of 2^31, one registered digit a cycle
  assign trial = {remainder, 3'b000};
  assign multiple[1] = 19'(single);
  assign multiple[2] = 19'({single, 1'b0});
  assign multiple[3] = 19'(triple);
  assign multiple[4] = 19'({single, 2'b00});
  assign multiple[5] = quintuple;
  assign multiple[6] = {triple, 1'b0};
  assign multiple[7] = septuple;

  for (genvar k = 1; k < 8; k++) begin : g_trial
    assign difference[k] = 20'(trial) - 20'(multiple[k]);
    assign fits[k] = !difference[k][19];
  end

  // the fits are a thermometer code, so its top set bit selects the digit
  assign chosen[0] = !fits[1];
  assign chosen[7] = fits[7];

  for (genvar k = 1; k < 7; k++) begin : g_choice
    assign chosen[k] = fits[k] && !fits[k+1];
  end

  assign digit_sum[0] = '0;
  assign remainder_sum[0] = chosen[0] ? trial[15:0] : '0;

  for (genvar k = 1; k < 8; k++) begin : g_select
    assign digit_sum[k] = digit_sum[k-1] | (chosen[k] ? 3'(k) : 3'd0);
    assign remainder_sum[k] = remainder_sum[k-1] | (chosen[k] ? difference[k][15:0] : 16'd0);
  end

  assign digit = digit_sum[7];
  assign remainder_next = remainder_sum[7];

  // the first partial remainder is 2^31 >> 18, below every normalised divisor
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 16'h2000;
      digits <= '0;
    end else if (iterate) begin
      remainder <= remainder_next;
      digits <= {digits[13:0], digit};
    end
  end

  assign quotient = digits;

endmodule
