// Carry-save adder tree

module csa_tree #(
  parameter int ROWS = 18,
  parameter int WIDTH = 38,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] result
);

  function automatic int next_rows(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = next_rows(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = next_rows(count);
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // Reduce each group of three rows to a sum and a shifted carry. The outputs of every full adder
  // are kept, because the speed mapping otherwise rebuilds the tree into larger and-or logic.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      (* keep *) logic [WIDTH-1:0] parity;
      (* keep *) logic [WIDTH-1:0] majority;

      assign a = stage[level][3*group];
      assign b = stage[level][3*group+1];
      assign c = stage[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign parity = a ^ b ^ c;
      assign stage[level+1][2*group] = parity;
      assign stage[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_pass
      assign stage[level+1][2*GROUPS+row] = stage[level][3*GROUPS+row];
    end

    for (genvar row = 2 * GROUPS + LEFT; row < ROWS; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  assign result = stage[LEVELS][OUT_ROWS-1:0];

endmodule
