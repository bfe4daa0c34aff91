// Booth rows of a complex product

module complex_product (
  input  logic [31:0]       tap,
  input  logic [6:0]        chip_i,
  input  logic [6:0]        chip_q,
  output logic [7:0][23:0]  rows_i,
  output logic [7:0][23:0]  rows_q,
  output logic [1:0]        late_i,
  output logic [1:0]        late_q
);

  // Each row holds its Booth multiple with the sign bit inverted, which adds 2^17 at the row's
  // weight, and the +1 of the row before it when that row is negated. The caller adds the +1 of
  // the top rows (late, at weight 2^6) and takes off the 2^17 of every row.
  function automatic logic [18:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] bits, input logic flip);
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] multiple;
    one      = bits[0] ^ bits[1];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ flip;
    multiple = ({18{one}} & {{2{multiplicand[15]}}, multiplicand}) | ({18{two}} & {multiplicand[15], multiplicand, 1'b0});
    multiple = multiple ^ {18{negative}};
    return {negative, ~multiple[17], multiple[16:0]};
  endfunction

  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [8:0]  extended_i;
  logic [8:0]  extended_q;

  assign tap_i      = tap[31:16];
  assign tap_q      = tap[15:0];
  assign extended_i = {chip_i[6], chip_i, 1'b0};
  assign extended_q = {chip_q[6], chip_q, 1'b0};

  // re = tap_i chip_i - tap_q chip_q, im = tap_i chip_q + tap_q chip_i
  logic [3:0][18:0] ii_row;
  logic [3:0][18:0] qq_row;
  logic [3:0][18:0] iq_row;
  logic [3:0][18:0] qi_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ii_row[k] = booth_row(tap_i, extended_i[2*k +: 3], 1'b0);
      qq_row[k] = booth_row(tap_q, extended_q[2*k +: 3], 1'b1);
      iq_row[k] = booth_row(tap_i, extended_q[2*k +: 3], 1'b0);
      qi_row[k] = booth_row(tap_q, extended_i[2*k +: 3], 1'b0);
    end
  end

  // place each row at its weight, with the +1 of the row below in the free bits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rows_i[2*k]   = 24'(ii_row[k][17:0]) << (2 * k);
      rows_i[2*k+1] = 24'(qq_row[k][17:0]) << (2 * k);
      rows_q[2*k]   = 24'(iq_row[k][17:0]) << (2 * k);
      rows_q[2*k+1] = 24'(qi_row[k][17:0]) << (2 * k);
      if (k > 0) begin
        rows_i[2*k][2*k-2]   = ii_row[k-1][18];
        rows_i[2*k+1][2*k-2] = qq_row[k-1][18];
        rows_q[2*k][2*k-2]   = iq_row[k-1][18];
        rows_q[2*k+1][2*k-2] = qi_row[k-1][18];
      end
    end
  end

  assign late_i = {qq_row[3][18], ii_row[3][18]};
  assign late_q = {qi_row[3][18], iq_row[3][18]};

endmodule
