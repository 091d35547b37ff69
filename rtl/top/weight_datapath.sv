// One output position of the weight engine per cycle, from CE value to weight.
module weight_datapath
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                data_clk,
  input  logic                reset_n,
  input  logic                flush,
  input  logic                in_valid,
  input  logic signed [W-1:0] y_re,
  input  logic signed [W-1:0] y_im,
  input  logic                x_re_negative,
  input  logic                x_im_negative,
  input  logic [23:0]         noise_var,
  input  logic [4:0]          weight_shift,
  output logic                out_valid,
  output logic [15:0]         weight_re,
  output logic [15:0]         weight_im,
  output logic                active
);

  localparam int STAGES = 14;
  localparam int CARRY = 10;  // square pieces to reciprocal output

  // The squares are split at bit LOW. With h = hh 2^LOW + hl,
  // h^2 = {hh^2, hl^2} + hh hl 2^(LOW+1).
  localparam int LOW = (W + 1) / 2;
  localparam int HIGH = W + 1 - LOW;

  // VALID PIPELINE
  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (!reset_n || flush)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], in_valid};
  end

  assign out_valid = valid[STAGES];
  assign active = in_valid || (|valid);

  // ESTIMATE
  // H = Y * conj(X) with rails of X at +-1, saturated to W + 1 bits. A sum leaves that
  // range only at 2^W, when both terms are 2^(W-1), so the clamp is decided from the
  // inputs beside the adders. The weight takes -Hi, which has its own sum, so that the
  // negation shares no logic with the squares.
  logic signed [W+1:0] term_re_a;
  logic signed [W+1:0] term_re_b;
  logic signed [W+1:0] term_im_a;
  logic signed [W+1:0] term_im_b;
  logic signed [W+1:0] term_negative_a;
  logic signed [W+1:0] term_negative_b;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W+1:0] sum_im_negative;
  logic                re_minimum;
  logic                im_minimum;
  logic                clamp_re;
  logic                clamp_im;
  logic signed [W:0]   h_re;
  logic signed [W:0]   h_im;
  logic signed [W+1:0] h_im_negative;

  assign term_re_a = x_re_negative ? -(W+2)'(y_re) : (W+2)'(y_re);
  assign term_re_b = x_im_negative ? -(W+2)'(y_im) : (W+2)'(y_im);
  assign term_im_a = x_re_negative ? -(W+2)'(y_im) : (W+2)'(y_im);
  assign term_im_b = x_im_negative ? (W+2)'(y_re) : -(W+2)'(y_re);
  assign term_negative_a = x_re_negative ? (W+2)'(y_im) : -(W+2)'(y_im);
  assign term_negative_b = x_im_negative ? -(W+2)'(y_re) : (W+2)'(y_re);
  assign sum_re = (W+1)'(term_re_a + term_re_b);
  assign sum_im = (W+1)'(term_im_a + term_im_b);
  assign sum_im_negative = term_negative_a + term_negative_b;

  assign re_minimum = (y_re == {1'b1, {(W-1){1'b0}}});
  assign im_minimum = (y_im == {1'b1, {(W-1){1'b0}}});
  assign clamp_re = re_minimum && im_minimum && x_re_negative && x_im_negative;
  assign clamp_im = re_minimum && im_minimum && x_re_negative && !x_im_negative;

  always_ff @(posedge data_clk) begin
    h_re <= clamp_re ? (W+1)'(2 ** W - 1) : sum_re;
    h_im <= clamp_im ? (W+1)'(2 ** W - 1) : sum_im;
    h_im_negative <= clamp_im ? -(W+2)'(2 ** W - 1) : sum_im_negative;
  end

  // SQUARE PIECES
  logic [2*HIGH-2:0]       outer_re;
  logic [2*HIGH-2:0]       outer_im;
  logic signed [W:0]       cross_re;
  logic signed [W:0]       cross_im;
  logic [2*LOW-1:0]        inner_re;
  logic [2*LOW-1:0]        inner_im;
  logic [CARRY-1:0][W:0]   carry_re;
  logic [CARRY-1:0][W+1:0] carry_im;

  always_ff @(posedge data_clk) begin
    outer_re <= (2*HIGH-1)'($signed(h_re[W:LOW]) * $signed(h_re[W:LOW]));
    outer_im <= (2*HIGH-1)'($signed(h_im[W:LOW]) * $signed(h_im[W:LOW]));
    cross_re <= $signed(h_re[W:LOW]) * $signed({1'b0, h_re[LOW-1:0]});
    cross_im <= $signed(h_im[W:LOW]) * $signed({1'b0, h_im[LOW-1:0]});
    inner_re <= h_re[LOW-1:0] * h_re[LOW-1:0];
    inner_im <= h_im[LOW-1:0] * h_im[LOW-1:0];
    carry_re <= {carry_re[CARRY-2:0], h_re};
    carry_im <= {carry_im[CARRY-2:0], h_im_negative};
  end

  // POWER
  logic [2*W+1:0] power;

  always_ff @(posedge data_clk) begin
    power <= (2*W+2)'({outer_re, inner_re}) + (2*W+2)'({outer_im, inner_im})
           + ((2*W+2)'(cross_re) << (LOW + 1)) + ((2*W+2)'(cross_im) << (LOW + 1));
  end

  // DENOMINATOR
  logic [24:0] den_sum;
  logic [23:0] den;

  assign den_sum = 25'(power) + 25'(noise_var);

  always_ff @(posedge data_clk) begin
    den <= den_sum[24] ? 24'hFFFFFF : den_sum[23:0];
  end

  // RECIPROCAL
  logic [15:0] r1;
  logic [4:0]  lz;
  logic        zero;

  reciprocal u_reciprocal (
    .clk  (data_clk),
    .den  (den),
    .r1   (r1),
    .lz   (lz),
    .zero (zero)
  );

  // SCALING
  weight_scale u_weight_scale (
    .clk           (data_clk),
    .h_re          (carry_re[CARRY-1]),
    .h_im_negative (carry_im[CARRY-1]),
    .r1            (r1),
    .lz            (lz),
    .zero          (zero),
    .weight_shift  (weight_shift),
    .weight_re     (weight_re),
    .weight_im     (weight_im)
  );

endmodule
