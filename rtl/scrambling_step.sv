// Scrambling code step

module scrambling_step (
  input  logic [17:0] x,
  input  logic [17:0] y,
  output logic [17:0] next_x,
  output logic [17:0] next_y,
  output logic        code_i,
  output logic        code_q
);

  assign next_x = {x[0] ^ x[7], x[17:1]};
  assign next_y = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};

  // Gold code bits, 1 stands for -1
  assign code_i = x[0] ^ y[0];
  assign code_q = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15];

endmodule
