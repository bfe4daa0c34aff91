// Solver carry-save tree

module tap_solver_csa #(
  parameter int ROWS = 12,
  parameter int WIDTH = 46
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      result
);

  function automatic int rows_after(input int count, input int levels);
    for (int i = 0; i < levels; i++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // Reduce each group of three rows to a sum and a shifted carry
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] carry;

      assign a = stage[level][3*group];
      assign b = stage[level][3*group+1];
      assign c = stage[level][3*group+2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign stage[level+1][2*group] = a ^ b ^ c;
      assign stage[level+1][2*group+1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign stage[level+1][row - GROUPS] = stage[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  assign result = stage[LEVELS][1:0];

endmodule
