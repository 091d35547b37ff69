// Derotation of one symbol by the conjugate of a phasor, rounded and saturated to W bits.
module derotator
  import fde_pkg::*;
(
  input  logic signed [W-1:0]  in_re,
  input  logic signed [W-1:0]  in_im,
  input  logic                 cos_negative,      // phasor in sign and magnitude
  input  logic [10:0]          cos_magnitude,
  input  logic                 sin_negative,
  input  logic [10:0]          sin_magnitude,
  output logic signed [W-1:0]  out_re,
  output logic signed [W-1:0]  out_im
);

  localparam int SUM_WIDTH = W + 13;

  // One Booth tree per rail, each ending in a single carry-propagate adder, so that
  // the multiply, the sum and the rounding fit one cycle.
  logic [SUM_WIDTH-1:0] re_sum;
  logic [SUM_WIDTH-1:0] re_carry;
  logic [SUM_WIDTH-1:0] im_sum;
  logic [SUM_WIDTH-1:0] im_carry;

  product_sum_tree #(
    .SAMPLE_WIDTH (W),
    .FACTOR_WIDTH (11),
    .SUM_WIDTH    (SUM_WIDTH),
    .SUBTRACT     (1'b0),
    .ADDEND       (64'd1024)
  ) u_re_tree (
    .sample_a          (in_re),
    .factor_a_negative (cos_negative),
    .factor_a          (cos_magnitude),
    .sample_b          (in_im),
    .factor_b_negative (sin_negative),
    .factor_b          (sin_magnitude),
    .sum               (re_sum),
    .carry             (re_carry)
  );

  product_sum_tree #(
    .SAMPLE_WIDTH (W),
    .FACTOR_WIDTH (11),
    .SUM_WIDTH    (SUM_WIDTH),
    .SUBTRACT     (1'b1),
    .ADDEND       (64'd1024)
  ) u_im_tree (
    .sample_a          (in_im),
    .factor_a_negative (cos_negative),
    .factor_a          (cos_magnitude),
    .sample_b          (in_re),
    .factor_b_negative (sin_negative),
    .factor_b          (sin_magnitude),
    .sum               (im_sum),
    .carry             (im_carry)
  );

  // ROUNDING AND SATURATION
  round_saturate #(
    .SUM_WIDTH (SUM_WIDTH),
    .SHIFT     (11)
  ) u_re_round (
    .sum   (re_sum),
    .carry (re_carry),
    .value (out_re)
  );

  round_saturate #(
    .SUM_WIDTH (SUM_WIDTH),
    .SHIFT     (11)
  ) u_im_round (
    .sum   (im_sum),
    .carry (im_carry),
    .value (out_im)
  );

endmodule
