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

  logic [15:0]                          phase_active;
  logic signed [WIDTH-1:0]              x [STAGES+1];
  logic signed [WIDTH-1:0]              y [STAGES+1];
  logic signed [ANGLE_WIDTH-1:0]        z [STAGES+1];
  logic [STAGES:0]                      valid;
  logic [STAGES:0]                      vectoring;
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
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic signed [WIDTH-1:0]       stage_x;
      logic signed [WIDTH-1:0]       stage_y;
      logic signed [ANGLE_WIDTH-1:0] stage_z;
      logic                          positive;
      logic signed [WIDTH-1:0]       shifted_x;
      logic signed [WIDTH-1:0]       shifted_y;
      stage_x = x[s];
      stage_y = y[s];
      stage_z = z[s];
      for (int t = 0; t < 2; t++) begin
        positive = vectoring[s] ? stage_y[WIDTH-1] : !stage_z[ANGLE_WIDTH-1];
        shifted_x = stage_x >>> (2 * s + t);
        shifted_y = stage_y >>> (2 * s + t);
        if (positive) begin
          stage_x = stage_x - shifted_y;
          stage_y = stage_y + shifted_x;
          stage_z = stage_z - ANGLE_WIDTH'(arctangent(2 * s + t));
        end else begin
          stage_x = stage_x + shifted_y;
          stage_y = stage_y - shifted_x;
          stage_z = stage_z + ANGLE_WIDTH'(arctangent(2 * s + t));
        end
      end
      next_x[s] = stage_x;
      next_y[s] = stage_y;
      next_z[s] = stage_z;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (valid[s]) begin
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

  assign gain_real = gain_sum_real + gain_carry_real;
  assign gain_imag = gain_sum_imag + gain_carry_imag;

  always_ff @(posedge clk) begin
    if (gain_valid) begin
      rotated[15:0] <= saturate(gain_real >>> 18);
      rotated[31:16] <= saturate(gain_imag >>> 18);
    end
  end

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

  function automatic logic [15:0] saturate(input logic signed [GAIN_WIDTH-1:0] value);
    if (value > 38'sd32767)
      return 16'h7fff;
    else if (value < -38'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
