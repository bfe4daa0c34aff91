// Solver prefix adder

module tap_solver_adder #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Put the carry in below bit 0 as a generate, then merge each position with the span below it.
  logic [LEVELS:0][WIDTH:0] gen;
  logic [LEVELS:0][WIDTH:0] prop;

  assign gen[0] = {a & b, carry_in};
  assign prop[0] = {a ^ b, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position <= WIDTH; position++) begin : g_bit
      if (position >= SPAN) begin : g_merge
        assign gen[level+1][position] = gen[level][position] | (prop[level][position] & gen[level][position-SPAN]);
        assign prop[level+1][position] = prop[level][position] & prop[level][position-SPAN];
      end else begin : g_keep
        assign gen[level+1][position] = gen[level][position];
        assign prop[level+1][position] = prop[level][position];
      end
    end
  end

  assign sum = prop[0][WIDTH:1] ^ gen[LEVELS][WIDTH-1:0];

endmodule
