// Radix-2 butterfly of one SDF stage, with its output register.
module sdf_stage
  import fde_pkg::*;
#(
  parameter int DELAY = 256,
  parameter bit CONJUGATE = 1'b0  // delayed outputs turn by +j instead of -j
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                halve,
  input  logic                rotate,  // turn the delayed output by -j or +j
  input  logic                in_valid,
  input  logic [8:0]          in_pos,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [2*W-1:0]      delay_out,
  output logic [2*W-1:0]      delay_in,
  output logic                out_valid,
  output logic [8:0]          out_pos,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int HALF_BIT = $clog2(DELAY);
  localparam logic signed [W+1:0] MAXIMUM = (W+2)'((1 << (W - 1)) - 1);
  localparam logic signed [W+1:0] MINIMUM = -(W+2)'(1 << (W - 1));
  localparam logic signed [W-1:0] MOST_NEGATIVE = MINIMUM[W-1:0];

  function automatic logic signed [W-1:0] scale(input logic signed [W+1:0] value, input logic round_half);
    logic signed [W+1:0] shifted;
    shifted = round_half ? value >>> 1 : value;
    if (shifted > MAXIMUM)
      return MAXIMUM[W-1:0];
    if (shifted < MINIMUM)
      return MINIMUM[W-1:0];
    return shifted[W-1:0];
  endfunction

  // Negating the most negative value saturates to the most positive, which is its complement.
  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    return (value == MOST_NEGATIVE) ? ~value : -value;
  endfunction

  // BUTTERFLY
  // With the stage's shift bit set, the rounding constant enters the butterfly adders as
  // a carry, and the sums are halved afterwards.
  logic signed [W-1:0] head_re;
  logic signed [W-1:0] head_im;
  logic signed [W+1:0] round_carry;
  logic signed [W+1:0] sum_re;
  logic signed [W+1:0] sum_im;
  logic signed [W+1:0] difference_re;
  logic signed [W+1:0] difference_im;
  logic                second_half;

  assign head_re = delay_out[W-1:0];
  assign head_im = delay_out[2*W-1:W];
  assign second_half = in_pos[HALF_BIT];
  assign round_carry = (W+2)'(halve);

  assign sum_re = (W+2)'(head_re) + (W+2)'(in_re) + round_carry;
  assign sum_im = (W+2)'(head_im) + (W+2)'(in_im) + round_carry;
  assign difference_re = (W+2)'(head_re) - (W+2)'(in_re) + round_carry;
  assign difference_im = (W+2)'(head_im) - (W+2)'(in_im) + round_carry;

  assign delay_in = second_half ? {scale(difference_im, halve), scale(difference_re, halve)} : {in_im, in_re};

  // ROTATION
  // The factor after stages 1, 4 and 7 of the FFT, and before stages 2, 5 and 8 of the
  // IFFT, is a quarter turn that only ever falls on delayed outputs, so it is applied here.
  logic signed [W-1:0] turned_re;
  logic signed [W-1:0] turned_im;

  assign turned_re = CONJUGATE ? negate(head_im) : head_im;
  assign turned_im = CONJUGATE ? head_re : negate(head_re);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_pos <= in_pos - 9'(DELAY);
    if (second_half) begin
      out_re <= scale(sum_re, halve);
      out_im <= scale(sum_im, halve);
    end else if (rotate) begin
      out_re <= turned_re;
      out_im <= turned_im;
    end else begin
      out_re <= head_re;
      out_im <= head_im;
    end
  end

  // X CHECK
  // Position 0 is the first sample of block 0 at every stage. From then on both butterfly
  // inputs of the second half come from written data. The signals are tested one by one
  // because one of our simulators misjudges $isunknown of a wide concatenation.
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else if (in_valid && in_pos == 9'd0)
      started <= 1'b1;
  end

  always @(posedge clk) begin
    if (in_valid && started && second_half)
      assert (!$isunknown(delay_out) && !$isunknown(in_re) && !$isunknown(in_im));
  end

endmodule
