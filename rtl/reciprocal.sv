module reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [31:0] quotient
);

  logic        running;
  logic [4:0]  bit_index;
  logic [15:0] remainder;
  logic [16:0] trial;

  // restoring division of 2^31, one quotient bit per cycle
  assign trial = {remainder, bit_index == 5'd31};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      bit_index <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      bit_index <= 5'd31;
    end else if (running) begin
      bit_index <= bit_index - 5'd1;
      if (bit_index == '0) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
    end else if (running) begin
      if (trial >= 17'(divisor)) begin
        remainder <= 16'(trial - 17'(divisor));
        quotient <= {quotient[30:0], 1'b1};
      end else begin
        remainder <= trial[15:0];
        quotient <= {quotient[30:0], 1'b0};
      end
    end
  end

endmodule
