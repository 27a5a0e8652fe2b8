module prefix_adder #(
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carries. Each combined group generate is kept as a net, so
  // that the mapper keeps the logarithmic depth and does not rebuild the adder
  // as a chain. Positions that only pass a finished carry on are plain wires.
  localparam int LEVELS = $clog2(WIDTH + 1);

  wire [LEVELS:0][WIDTH:0] generate_level;
  wire [LEVELS:0][WIDTH:0] propagate_level;
  wire [WIDTH-1:0]         half_sum;

  assign half_sum = a ^ b;
  // position 0 carries the carry-in, position k+1 the bit k
  assign generate_level[0] = {a & b, carry_in};
  assign propagate_level[0] = {half_sum, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar k = 0; k <= WIDTH; k++) begin : g_bit
      if (k >= SPAN) begin : g_combine
        (* keep *) wire group_generate;
        assign group_generate = generate_level[level][k] | (propagate_level[level][k] & generate_level[level][k-SPAN]);
        assign generate_level[level+1][k] = group_generate;
        assign propagate_level[level+1][k] = propagate_level[level][k] & propagate_level[level][k-SPAN];
      end else begin : g_pass
        assign generate_level[level+1][k] = generate_level[level][k];
        assign propagate_level[level+1][k] = propagate_level[level][k];
      end
    end
  end

  // the carry into bit k is the group generate of positions 0 to k
  assign sum = half_sum ^ generate_level[LEVELS][WIDTH-1:0];

endmodule
