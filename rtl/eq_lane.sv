// Equalizer lane

module eq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [49:0] tap,
  input  logic [31:0] x,
  output logic        y_valid,
  output logic [31:0] y
);

  localparam int WIDTH = 38;

  // The rounding half of rnd(acc, 15) starts every sum
  localparam logic [WIDTH-1:0] ROUND_HALF = 38'd16384;

  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] neg;
  } booth_t;

  // Encode radix-4 Booth digits, a zero digit never negated
  function automatic booth_t booth_encode(input logic [15:0] value);
    booth_t digits;
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digits.one[j] = bits[2*j+1] ^ bits[2*j];
      digits.two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits.neg[j] = bits[2*j+2] & ~(bits[2*j+1] & bits[2*j]);
    end
    return digits;
  endfunction

  // Negate each nonzero digit
  function automatic booth_t booth_negate(input booth_t digits);
    booth_t negated;
    negated.one = digits.one;
    negated.two = digits.two;
    negated.neg = (digits.one | digits.two) & ~digits.neg;
    return negated;
  endfunction

  // Partial products of a 17-bit multiplicand and eight digits, plus the last negation bit.
  // Each row carries its inverted sign bit, and the constant that corrects all of them is spread
  // over the free bits above the rows, so that the nine rows sum to the product modulo 2^38.
  function automatic logic [8:0][WIDTH-1:0] booth_rows(
    input logic [16:0] multiplicand,
    input booth_t      digits
  );
    logic [8:0][WIDTH-1:0] rows;
    logic [17:0]           wide;
    logic [17:0]           picked;
    logic [WIDTH-1:0]      row;
    wide = {multiplicand[16], multiplicand};
    for (int j = 0; j < 8; j++) begin
      picked = ({18{digits.one[j]}} & wide) | ({18{digits.two[j]}} & {wide[16:0], 1'b0});
      picked = picked ^ {18{digits.neg[j]}};
      if (j == 0) begin
        row = WIDTH'({~picked[17], picked[17], picked[17:0]});
      end else begin
        row = WIDTH'({1'b1, ~picked[17], picked[16:0]}) << (2 * j);
        row[2*j-2] = digits.neg[j-1];
      end
      if (j == 7) begin
        row[WIDTH-1:33] = '1;
      end
      rows[j] = row;
    end
    rows[8] = '0;
    rows[8][14] = digits.neg[7];
    return rows;
  endfunction

  // Stage 1: sample and the sum of its parts, zero outside a valid term
  logic        first_1;
  logic        last_1;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [16:0] sample_sum;
  logic [31:0] sample;

  assign sample = x & {32{in_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      first_1 <= in_valid & in_first;
      last_1 <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= sample[31:16];
    sample_q <= sample[15:0];
    sample_sum <= {sample[31], sample[31:16]} + {sample[15], sample[15:0]};
  end

  // Stage 2: three products against the tap c + jd, which arrives one cycle after its sample.
  // I = c(a + b) - b(c + d) and Q = c(a + b) + a(d - c), with the shared product reduced once.
  logic [15:0] tap_real;
  logic [16:0] tap_sum;
  logic [16:0] tap_difference;

  assign tap_real = tap[49:34];
  assign tap_sum = tap[33:17];
  assign tap_difference = tap[16:0];

  booth_t tap_digits;
  booth_t q_negated_digits;
  booth_t i_digits;

  assign tap_digits = booth_encode(tap_real);
  assign q_negated_digits = booth_negate(booth_encode(sample_q));
  assign i_digits = booth_encode(sample_i);

  logic [8:0][WIDTH-1:0] shared_rows;
  logic [8:0][WIDTH-1:0] real_rows;
  logic [8:0][WIDTH-1:0] imag_rows;

  assign shared_rows = booth_rows(sample_sum, tap_digits);
  assign real_rows = booth_rows(tap_sum, q_negated_digits);
  assign imag_rows = booth_rows(tap_difference, i_digits);

  logic [1:0][WIDTH-1:0] shared_pair;
  logic [1:0][WIDTH-1:0] real_pair;
  logic [1:0][WIDTH-1:0] imag_pair;
  logic [1:0][WIDTH-1:0] tree_i;
  logic [1:0][WIDTH-1:0] tree_q;

  csa_tree #(.ROWS(9), .WIDTH(WIDTH)) u_shared (
    .rows   (shared_rows),
    .result (shared_pair)
  );

  csa_tree #(.ROWS(9), .WIDTH(WIDTH)) u_real (
    .rows   (real_rows),
    .result (real_pair)
  );

  csa_tree #(.ROWS(9), .WIDTH(WIDTH)) u_imag (
    .rows   (imag_rows),
    .result (imag_pair)
  );

  csa_tree #(.ROWS(4), .WIDTH(WIDTH)) u_tree_i (
    .rows   ({real_pair, shared_pair}),
    .result (tree_i)
  );

  csa_tree #(.ROWS(4), .WIDTH(WIDTH)) u_tree_q (
    .rows   ({imag_pair, shared_pair}),
    .result (tree_q)
  );

  logic             first_2;
  logic             last_2;
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] carry_i;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      first_2 <= first_1;
      last_2 <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= tree_i[0];
    carry_i <= tree_i[1];
    sum_q <= tree_q[0];
    carry_q <= tree_q[1];
  end

  // Stage 3: add both rows to the accumulator. An invalid term adds zero, so the accumulator
  // needs no enable.
  logic [WIDTH-1:0] base_i;
  logic [WIDTH-1:0] base_q;
  logic [WIDTH-1:0] merged_sum_i;
  logic [WIDTH-1:0] merged_carry_i;
  logic [WIDTH-1:0] merged_sum_q;
  logic [WIDTH-1:0] merged_carry_q;
  logic [WIDTH-1:0] acc_next_i;
  logic [WIDTH-1:0] acc_next_q;
  logic [WIDTH-1:0] acc_i;
  logic [WIDTH-1:0] acc_q;
  logic             done_3;

  assign base_i = first_2 ? ROUND_HALF : acc_i;
  assign base_q = first_2 ? ROUND_HALF : acc_q;

  csa_tree #(.ROWS(3), .WIDTH(WIDTH)) u_merge_i (
    .rows   ({base_i, carry_i, sum_i}),
    .result ({merged_carry_i, merged_sum_i})
  );

  csa_tree #(.ROWS(3), .WIDTH(WIDTH)) u_merge_q (
    .rows   ({base_q, carry_q, sum_q}),
    .result ({merged_carry_q, merged_sum_q})
  );

  prefix_adder #(.WIDTH(WIDTH)) u_add_i (
    .a   (merged_sum_i),
    .b   (merged_carry_i),
    .sum (acc_next_i)
  );

  prefix_adder #(.WIDTH(WIDTH)) u_add_q (
    .a   (merged_sum_q),
    .b   (merged_carry_q),
    .sum (acc_next_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_3 <= 1'b0;
    end else begin
      done_3 <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    acc_i <= acc_next_i;
    acc_q <= acc_next_q;
  end

  // Stage 4: hold the saturated sum, which leaves with y_valid one cycle later
  function automatic logic [15:0] saturate(input logic [WIDTH-1:0] value);
    logic fits;
    fits = (value[WIDTH-1:30] == '0) | (value[WIDTH-1:30] == '1);
    if (fits) begin
      return value[30:15];
    end
    return value[WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  logic done_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_4 <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      done_4 <= done_3;
      y_valid <= done_4;
    end
  end

  always_ff @(posedge clk) begin
    if (done_3) begin
      y <= {saturate(acc_i), saturate(acc_q)};
    end
  end

endmodule
