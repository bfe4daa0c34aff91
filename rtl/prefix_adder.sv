// Parallel-prefix adder

module prefix_adder #(
  parameter int WIDTH = 38
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Merge each bit with the group 2^level below it; bits below the span keep their group
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    localparam logic [WIDTH-1:0] BELOW_SPAN = WIDTH'((64'd1 << SPAN) - 64'd1);

    assign generate_bits[level+1] = generate_bits[level] | (propagate_bits[level] & (generate_bits[level] << SPAN));
    assign propagate_bits[level+1] = propagate_bits[level] & ((propagate_bits[level] << SPAN) | BELOW_SPAN);
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
