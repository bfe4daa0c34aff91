// Solver rounding and saturation

module tap_solver_round (
  input  logic signed [45:0] value,
  input  logic [5:0]         shift,
  input  logic [45:0]        keep_mask,
  input  logic               below,
  input  logic               wide,
  output logic signed [23:0] result
);

  // Shift the value, placed above 23 zero bits, right by 23 plus the rounding amount. The
  // accumulator already holds the half that rounds, so the shift finishes the rounding.
  logic [68:0] placed;
  logic [68:0] shifted;

  assign placed = {value, 23'd0};
  assign shifted = 69'($signed(placed) >>> shift);

  // The result fits where every bit of the value from the top of the result up equals the sign.
  logic [45:0] sign_change;
  logic        fits;

  assign sign_change = value ^ {46{value[45]}};
  assign fits = ((sign_change & keep_mask) == 46'd0) && !(below && value[45]);

  always_comb begin
    if (!fits) begin
      result = value[45] ? (wide ? -24'sh800000 : -24'sh008000) : (wide ? 24'sh7fffff : 24'sh007fff);
    end else if (wide) begin
      result = shifted[23:0];
    end else begin
      result = {{8{shifted[15]}}, shifted[15:0]};
    end
  end

endmodule
