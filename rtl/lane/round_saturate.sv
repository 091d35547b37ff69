// Rounds a carry-save sum by a right shift and saturates it to W bits.
module round_saturate
  import fde_pkg::*;
#(
  parameter int SUM_WIDTH = 23,
  parameter int SHIFT     = 11              // the sum already holds the rounding half
) (
  input  logic [SUM_WIDTH-1:0] sum,
  input  logic [SUM_WIDTH-1:0] carry,
  output logic signed [W-1:0]  value
);

  // Bits below SHIFT only give the carry into the result. The upper part is added
  // and saturated for both values of that carry, which then selects.
  localparam int UPPER_WIDTH = SUM_WIDTH - SHIFT;

  function automatic logic signed [W-1:0] saturate(input logic [UPPER_WIDTH-1:0] upper);
    logic [UPPER_WIDTH-W:0] top;
    top = upper[UPPER_WIDTH-1:W-1];
    if (top == '0 || top == '1)
      return upper[W-1:0];
    return {upper[UPPER_WIDTH-1], {(W - 1){!upper[UPPER_WIDTH-1]}}};
  endfunction

  logic                   carry_in;
  logic [UPPER_WIDTH-1:0] upper;
  logic [UPPER_WIDTH-1:0] upper_plus;

  assign carry_in = 1'(({1'b0, sum[SHIFT-1:0]} + {1'b0, carry[SHIFT-1:0]}) >> SHIFT);
  assign upper = sum[SUM_WIDTH-1:SHIFT] + carry[SUM_WIDTH-1:SHIFT];
  assign upper_plus = sum[SUM_WIDTH-1:SHIFT] + carry[SUM_WIDTH-1:SHIFT] + UPPER_WIDTH'(1);
  assign value = carry_in ? saturate(upper_plus) : saturate(upper);

endmodule
