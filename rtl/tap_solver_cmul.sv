// Solver complex multiplier

module tap_solver_cmul (
  input  logic                    clk,
  input  logic signed [17:0]      t_sum,
  input  logic signed [16:0]      t_re,
  input  logic signed [15:0]      t_im,
  input  logic signed [23:0]      v_re,
  input  logic signed [24:0]      v_diff,
  input  logic signed [24:0]      v_sum,
  input  logic                    negate_k3,
  output logic [1:0][45:0]        re_saved,
  output logic [1:0][45:0]        im_saved
);

  // The product uses three real multiplies, k1 = v_re t_sum, k2 = t_re v_diff and
  // k3 = t_im v_sum, with t_sum = t_re +- t_im. Then re = k1 -+ k3 and im = k1 + k2.
  // The rows are as wide as the accumulator, because a carry-save pair only sums to the
  // signed product at the width where it is added.
  localparam int WIDTH = 46;
  localparam int DIGITS_K1 = 9;
  localparam int DIGITS_K2 = 9;
  localparam int DIGITS_K3 = 8;

  // Select a Booth multiple of a 25-bit multiplicand, inverted when negative. The row keeps 27
  // bits with its sign bit inverted, and a constant row takes off the 2^26 of every row, so
  // that no row is sign-extended across the full width.
  function automatic logic [WIDTH-1:0] booth_row(input logic signed [24:0] multiplicand,
                                                 input logic [2:0] group, input logic negate,
                                                 input int k);
    logic one;
    logic two;
    logic minus;
    logic signed [26:0] multiple;
    logic [26:0] row;
    one = group[0] ^ group[1];
    two = (group == 3'b100) || (group == 3'b011);
    minus = (group[2] && (group != 3'b111)) ^ negate;
    multiple = two ? (27'(multiplicand) <<< 1) : (one ? 27'(multiplicand) : 27'sd0);
    row = multiple ^ {27{minus}};
    return WIDTH'({~row[26], row[25:0]}) << (2 * k);
  endfunction

  // the +1 of each inverted row
  function automatic logic [WIDTH-1:0] booth_one(input logic [2:0] group, input logic negate,
                                                 input int k);
    logic minus;
    minus = (group[2] && (group != 3'b111)) ^ negate;
    return WIDTH'(minus) << (2 * k);
  endfunction

  // the 2^26 of every row, taken off
  function automatic logic [WIDTH-1:0] offset(input int digits);
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < digits; k++) begin
      total = total - (WIDTH'(1) << (26 + 2 * k));
    end
    return total;
  endfunction

  // Booth groups of the multipliers
  logic [18:0] sum_bits;
  logic [18:0] re_bits;
  logic [16:0] im_bits;

  assign sum_bits = {t_sum, 1'b0};
  assign re_bits = {t_re[16], t_re, 1'b0};
  assign im_bits = {t_im, 1'b0};

  // partial product rows
  localparam int ROWS_K1 = DIGITS_K1 + 2;
  localparam int ROWS_K2 = DIGITS_K2 + 2;
  localparam int ROWS_K3 = DIGITS_K3 + 2;

  logic [ROWS_K1-1:0][WIDTH-1:0] k1_rows;
  logic [ROWS_K2-1:0][WIDTH-1:0] k2_rows;
  logic [ROWS_K3-1:0][WIDTH-1:0] k3_rows;

  always_comb begin
    k1_rows[DIGITS_K1] = '0;
    k2_rows[DIGITS_K2] = '0;
    k3_rows[DIGITS_K3] = '0;
    for (int k = 0; k < DIGITS_K1; k++) begin
      k1_rows[k] = booth_row(25'(v_re), sum_bits[2*k +: 3], 1'b0, k);
      k1_rows[DIGITS_K1] |= booth_one(sum_bits[2*k +: 3], 1'b0, k);
    end
    for (int k = 0; k < DIGITS_K2; k++) begin
      k2_rows[k] = booth_row(v_diff, re_bits[2*k +: 3], 1'b0, k);
      k2_rows[DIGITS_K2] |= booth_one(re_bits[2*k +: 3], 1'b0, k);
    end
    for (int k = 0; k < DIGITS_K3; k++) begin
      k3_rows[k] = booth_row(v_sum, im_bits[2*k +: 3], negate_k3, k);
      k3_rows[DIGITS_K3] |= booth_one(im_bits[2*k +: 3], negate_k3, k);
    end
    k1_rows[DIGITS_K1 + 1] = offset(DIGITS_K1);
    k2_rows[DIGITS_K2 + 1] = offset(DIGITS_K2);
    k3_rows[DIGITS_K3 + 1] = offset(DIGITS_K3);
  end

  // reduce each product to carry-save form, then add k1 to the other two
  logic [1:0][WIDTH-1:0] k1_pair;
  logic [1:0][WIDTH-1:0] k2_pair;
  logic [1:0][WIDTH-1:0] k3_pair;
  logic [1:0][WIDTH-1:0] re_pair;
  logic [1:0][WIDTH-1:0] im_pair;

  tap_solver_csa #(.ROWS(ROWS_K1), .WIDTH(WIDTH)) u_k1_tree (
    .rows   (k1_rows),
    .result (k1_pair)
  );

  tap_solver_csa #(.ROWS(ROWS_K2), .WIDTH(WIDTH)) u_k2_tree (
    .rows   (k2_rows),
    .result (k2_pair)
  );

  tap_solver_csa #(.ROWS(ROWS_K3), .WIDTH(WIDTH)) u_k3_tree (
    .rows   (k3_rows),
    .result (k3_pair)
  );

  tap_solver_csa #(.ROWS(4), .WIDTH(WIDTH)) u_re_tree (
    .rows   ({k1_pair, k3_pair}),
    .result (re_pair)
  );

  tap_solver_csa #(.ROWS(4), .WIDTH(WIDTH)) u_im_tree (
    .rows   ({k1_pair, k2_pair}),
    .result (im_pair)
  );

  always_ff @(posedge clk) begin
    re_saved <= re_pair;
    im_saved <= im_pair;
  end

endmodule
