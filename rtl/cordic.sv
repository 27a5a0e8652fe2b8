module cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        rotate,
  input  logic [31:0] sample,
  input  logic        switch_phase,
  input  logic [15:0] pending_phase,
  input  logic        vectorise,
  input  logic [31:0] vector,
  output logic [31:0] rotated,
  output logic        vector_done,
  output logic [15:0] vector_angle
);

  localparam int STAGES = 8;
  localparam int WIDTH = 21;
  localparam int ANGLE_WIDTH = 20;
  localparam int GAIN_WIDTH = WIDTH + 17;
  localparam logic signed [16:0] GAIN = 17'sd39797;

  // round(atan(2^-i) / (2 pi) * 2^18)
  function automatic int arctangent(input int i);
    case (i)
      0: return 32768;
      1: return 19344;
      2: return 10221;
      3: return 5188;
      4: return 2604;
      5: return 1303;
      6: return 652;
      7: return 326;
      8: return 163;
      9: return 81;
      10: return 41;
      11: return 20;
      12: return 10;
      13: return 5;
      14: return 3;
      default: return 1;
    endcase
  endfunction

  logic [15:0]                          phase_active;
  logic signed [WIDTH-1:0]              x [STAGES+1];
  logic signed [WIDTH-1:0]              y [STAGES+1];
  logic signed [ANGLE_WIDTH-1:0]        z [STAGES+1];
  logic [STAGES:0]                      valid;
  logic [STAGES:0]                      vectoring;
  logic [STAGES:0]                      direction;
  logic signed [WIDTH-1:0]              next_x [STAGES];
  logic signed [WIDTH-1:0]              next_y [STAGES];
  logic signed [ANGLE_WIDTH-1:0]        next_z [STAGES];
  logic [15:0]                          folded_phase;
  logic                                 fold;
  logic signed [16:0]                   start_real;
  logic signed [16:0]                   start_imag;
  logic [GAIN_WIDTH-1:0]                gain_sum_real;
  logic [GAIN_WIDTH-1:0]                gain_carry_real;
  logic [GAIN_WIDTH-1:0]                gain_sum_imag;
  logic [GAIN_WIDTH-1:0]                gain_carry_imag;
  logic                                 gain_valid;
  logic signed [GAIN_WIDTH-1:0]         gain_real;
  logic signed [GAIN_WIDTH-1:0]         gain_imag;

  // phase in use
  always_ff @(posedge clk) begin
    if (rst || start)
      phase_active <= '0;
    else if (switch_phase)
      phase_active <= pending_phase;
  end

  // quadrant fold for a rotation, sign fold for a vectoring
  assign fold = phase_active[15] ^ phase_active[14];
  assign folded_phase = fold ? phase_active - 16'h8000 : phase_active;

  always_comb begin
    if (vectorise) begin
      start_real = 17'(signed'(vector[15:0]));
      start_imag = 17'(signed'(vector[31:16]));
      if (vector[15]) begin
        start_real = -start_real;
        start_imag = -start_imag;
      end
    end else begin
      start_real = 17'(signed'(sample[15:0]));
      start_imag = 17'(signed'(sample[31:16]));
      if (fold) begin
        start_real = -start_real;
        start_imag = -start_imag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotate || vectorise) begin
      // the first iteration's direction, from the values being loaded
      direction[0] <= vectorise ? start_imag[16] : !folded_phase[15];
      x[0] <= WIDTH'(start_real) <<< 2;
      y[0] <= WIDTH'(start_imag) <<< 2;
      if (vectorise)
        z[0] <= vector[15] ? ANGLE_WIDTH'(1 << 17) : '0;
      else
        z[0] <= ANGLE_WIDTH'(signed'(folded_phase)) <<< 2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(rotate && vectorise))
        else $error("rotation and vectoring issued in the same cycle");
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
      vectoring[0] <= 1'b0;
    end else begin
      valid[0] <= rotate || vectorise;
      vectoring[0] <= vectorise;
    end
  end

  // two iterations per stage
  // each iteration adds or subtracts through one prefix adder: the subtrahend
  // is inverted and the carry-in set
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [WIDTH-1:0]       mid_x;
    logic signed [WIDTH-1:0]       mid_y;
    logic signed [ANGLE_WIDTH-1:0] mid_z;
    logic                          first_positive;
    logic                          second_positive;
    logic signed [WIDTH-1:0]       first_shifted_x;
    logic signed [WIDTH-1:0]       first_shifted_y;
    logic signed [WIDTH-1:0]       second_shifted_x;
    logic signed [WIDTH-1:0]       second_shifted_y;
    logic signed [WIDTH-1:0]       positive_x;
    logic signed [WIDTH-1:0]       negative_x;
    logic signed [WIDTH-1:0]       positive_y;
    logic signed [WIDTH-1:0]       negative_y;
    logic signed [ANGLE_WIDTH-1:0] positive_z;
    logic signed [ANGLE_WIDTH-1:0] negative_z;

    // registered with the stage's input: vectoring ? Y < 0 : z >= 0
    assign first_positive = direction[s];
    // the shifts are arithmetic, so they are taken apart from the unsigned inversion
    assign first_shifted_x = x[s] >>> (2 * s);
    assign first_shifted_y = y[s] >>> (2 * s);
    prefix_adder #(.WIDTH(WIDTH)) u_first_x (
      .a (x[s]), .b (first_shifted_y ^ {WIDTH{first_positive}}), .carry_in (first_positive), .sum (mid_x));
    prefix_adder #(.WIDTH(WIDTH)) u_first_y (
      .a (y[s]), .b (first_shifted_x ^ {WIDTH{!first_positive}}), .carry_in (!first_positive), .sum (mid_y));
    prefix_adder #(.WIDTH(ANGLE_WIDTH)) u_first_z (
      .a (z[s]), .b (ANGLE_WIDTH'(arctangent(2 * s)) ^ {ANGLE_WIDTH{first_positive}}), .carry_in (first_positive), .sum (mid_z));

    // the second iteration is computed for both directions and selected once
    // the first iteration's sign is known, so that no sign fans out between
    // the two adders
    assign second_positive = vectoring[s] ? mid_y[WIDTH-1] : !mid_z[ANGLE_WIDTH-1];
    assign second_shifted_x = mid_x >>> (2 * s + 1);
    assign second_shifted_y = mid_y >>> (2 * s + 1);
    prefix_adder #(.WIDTH(WIDTH)) u_second_x_positive (
      .a (mid_x), .b (~second_shifted_y), .carry_in (1'b1), .sum (positive_x));
    prefix_adder #(.WIDTH(WIDTH)) u_second_x_negative (
      .a (mid_x), .b (second_shifted_y), .carry_in (1'b0), .sum (negative_x));
    prefix_adder #(.WIDTH(WIDTH)) u_second_y_positive (
      .a (mid_y), .b (second_shifted_x), .carry_in (1'b0), .sum (positive_y));
    prefix_adder #(.WIDTH(WIDTH)) u_second_y_negative (
      .a (mid_y), .b (~second_shifted_x), .carry_in (1'b1), .sum (negative_y));
    prefix_adder #(.WIDTH(ANGLE_WIDTH)) u_second_z_positive (
      .a (mid_z), .b (~ANGLE_WIDTH'(arctangent(2 * s + 1))), .carry_in (1'b1), .sum (positive_z));
    prefix_adder #(.WIDTH(ANGLE_WIDTH)) u_second_z_negative (
      .a (mid_z), .b (ANGLE_WIDTH'(arctangent(2 * s + 1))), .carry_in (1'b0), .sum (negative_z));
    assign next_x[s] = second_positive ? positive_x : negative_x;
    assign next_y[s] = second_positive ? positive_y : negative_y;
    assign next_z[s] = second_positive ? positive_z : negative_z;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (valid[s]) begin
        direction[s+1] <= vectoring[s] ? next_y[s][WIDTH-1] : !next_z[s][ANGLE_WIDTH-1];
        x[s+1] <= next_x[s];
        y[s+1] <= next_y[s];
        z[s+1] <= next_z[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
      vectoring[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
      vectoring[STAGES:1] <= vectoring[STAGES-1:0];
    end
  end

  // vectoring result, rounded to 16 bits
  assign vector_done = valid[STAGES] && vectoring[STAGES];
  assign vector_angle = 16'((z[STAGES] + ANGLE_WIDTH'(2)) >>> 2);

  // rotation result, gain compensated
  partial_products #(.A_WIDTH(WIDTH), .B_WIDTH(17), .WIDTH(GAIN_WIDTH)) u_gain_real (
    .clk    (clk),
    .enable (valid[STAGES] && !vectoring[STAGES]),
    .a      (x[STAGES]),
    .b      (GAIN),
    .negate (1'b0),
    .sum    (gain_sum_real),
    .carry  (gain_carry_real)
  );

  partial_products #(.A_WIDTH(WIDTH), .B_WIDTH(17), .WIDTH(GAIN_WIDTH)) u_gain_imag (
    .clk    (clk),
    .enable (valid[STAGES] && !vectoring[STAGES]),
    .a      (y[STAGES]),
    .b      (GAIN),
    .negate (1'b0),
    .sum    (gain_sum_imag),
    .carry  (gain_carry_imag)
  );

  always_ff @(posedge clk) begin
    if (rst)
      gain_valid <= 1'b0;
    else
      gain_valid <= valid[STAGES] && !vectoring[STAGES];
  end

  prefix_adder #(.WIDTH(GAIN_WIDTH)) u_gain_add_real (
    .a (gain_sum_real), .b (gain_carry_real), .carry_in (1'b0), .sum (gain_real));
  prefix_adder #(.WIDTH(GAIN_WIDTH)) u_gain_add_imag (
    .a (gain_sum_imag), .b (gain_carry_imag), .carry_in (1'b0), .sum (gain_imag));

  always_ff @(posedge clk) begin
    if (gain_valid) begin
      rotated[15:0] <= saturate(gain_real >>> 18);
      rotated[31:16] <= saturate(gain_imag >>> 18);
    end
  end


  function automatic logic [15:0] saturate(input logic signed [GAIN_WIDTH-1:0] value);
    if (value > 38'sd32767)
      return 16'h7fff;
    else if (value < -38'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
