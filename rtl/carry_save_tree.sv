module carry_save_tree #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // full adders in levels until two rows remain, so a single adder finishes the sum
  localparam int LEVELS = level_count(ROWS);

  wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = row_count(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = row_count(level + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      assign tree[level+1][2*g] = tree[level][3*g] ^ tree[level][3*g+1] ^ tree[level][3*g+2];
      assign tree[level+1][2*g+1] = ((tree[level][3*g] & tree[level][3*g+1]) | (tree[level][3*g] & tree[level][3*g+2]) | (tree[level][3*g+1] & tree[level][3*g+2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign tree[level+1][2*GROUPS+r-3*GROUPS] = tree[level][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign tree[level+1][r] = '0;
    end
  end

  assign sum = tree[LEVELS][0];

  if (ROWS > 1) begin : g_carry
    assign carry = tree[LEVELS][1];
  end else begin : g_single
    assign carry = '0;
  end

  function automatic int row_count(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count(input int row_total);
    int count;
    int levels;
    count = row_total;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

endmodule
