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

  localparam int STAGES = 15;
  localparam int CARRY = 10;  // squares to reciprocal output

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
  // H = Y * conj(X) with rails of X at +-1, saturated to W + 1 bits.
  logic signed [W+1:0] term_re_a;
  logic signed [W+1:0] term_re_b;
  logic signed [W+1:0] term_im_a;
  logic signed [W+1:0] term_im_b;
  logic signed [W:0]   h_re;
  logic signed [W:0]   h_im;

  assign term_re_a = x_re_negative ? -(W+2)'(y_re) : (W+2)'(y_re);
  assign term_re_b = x_im_negative ? -(W+2)'(y_im) : (W+2)'(y_im);
  assign term_im_a = x_re_negative ? -(W+2)'(y_im) : (W+2)'(y_im);
  assign term_im_b = x_im_negative ? (W+2)'(y_re) : -(W+2)'(y_re);

  always_ff @(posedge data_clk) begin
    h_re <= saturate(term_re_a + term_re_b);
    h_im <= saturate(term_im_a + term_im_b);
  end

  // SQUARES
  logic [2*W+1:0]      square_re;
  logic [2*W+1:0]      square_im;
  logic [CARRY-1:0][W:0]   carry_re;
  logic [CARRY-1:0][W+1:0] carry_im;

  always_ff @(posedge data_clk) begin
    square_re <= (2*W+2)'(h_re) * (2*W+2)'(h_re);
    square_im <= (2*W+2)'(h_im) * (2*W+2)'(h_im);
    carry_re <= {carry_re[CARRY-2:0], h_re};
    carry_im <= {carry_im[CARRY-2:0], -(W+2)'(h_im)};
  end

  // POWER
  logic [2*W+2:0] power;

  always_ff @(posedge data_clk) begin
    power <= square_re + square_im;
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

  function automatic logic signed [W:0] saturate(input logic signed [W+1:0] value);
    if (value > (W+2)'(2 ** W - 1))
      return (W+1)'(2 ** W - 1);
    else if (value < -(W+2)'(2 ** W))
      return (W+1)'(-(2 ** W));
    else
      return (W+1)'(value);
  endfunction

endmodule
