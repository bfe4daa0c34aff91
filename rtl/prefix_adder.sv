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

  // Merge each bit with the group 2^level below it
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (position >= SPAN) begin : g_merge
        assign generate_bits[level+1][position] = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][position-SPAN]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position-SPAN];
      end else begin : g_keep
        assign generate_bits[level+1][position] = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
