// Quarter-turn removal, symbol decision and phase error of one derotated symbol.
module phase_detector
  import fde_pkg::*;
(
  input  logic signed [W-1:0]   u_re,
  input  logic signed [W-1:0]   u_im,
  input  logic [1:0]            quarter,          // n mod 4
  input  logic                  known,            // reference from the Golay sequence
  input  logic                  golay_negative,
  input  logic                  hold,             // error forced to zero
  input  logic                  qam16,
  input  logic                  reach,            // 2a within the W-bit range
  input  logic signed [W+1:0]   threshold_high,   // 2a
  input  logic signed [W+1:0]   threshold_above,  // 2a + 1
  input  logic signed [W+1:0]   threshold_low,    // -2a
  input  logic signed [W+1:0]   threshold_below,  // 1 - 2a
  output logic signed [W-1:0]   v_re,
  output logic signed [W-1:0]   v_im,
  output logic signed [W+2:0]   error
);

  // v = u * (-j)^n takes each rail of v from one rail of u, negated or not. The
  // decisions and the error terms are formed from u directly, in parallel with the
  // negation, so that the only adder after the decisions is the final one.

  localparam logic signed [W-1:0] MOST_NEGATIVE = W'(-(1 << (W - 1)));
  localparam logic signed [W-1:0] MOST_POSITIVE = W'((1 << (W - 1)) - 1);

  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    if (value == MOST_NEGATIVE)
      return MOST_POSITIVE;
    return -value;
  endfunction

  // RAIL TESTS
  // Index 0 is u_re and index 1 is u_im.
  logic signed [W-1:0]      source [2];
  logic [1:0]               negative;
  logic [1:0]               positive;
  logic [1:0]               at_high;            // u >= 2a
  logic [1:0]               above_high;         // u > 2a
  logic [1:0]               below_low;          // u < -2a
  logic [1:0]               at_low;             // u <= -2a
  logic signed [W-1:0]      adjusted [2];      // most negative value moved up by one
  logic signed [W+1:0]      triple [2];
  logic signed [W+1:0]      adjusted_triple [2];

  assign source[0] = u_re;
  assign source[1] = u_im;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [W+1:0] wide;

    assign wide = (W+2)'(source[rail]);
    assign negative[rail] = source[rail][W-1];
    assign positive[rail] = !source[rail][W-1] && (source[rail] != '0);
    assign at_high[rail] = wide >= threshold_high;
    assign above_high[rail] = wide >= threshold_above;
    assign below_low[rail] = wide < threshold_low;
    assign at_low[rail] = wide < threshold_below;
    assign adjusted[rail] = {source[rail][W-1:1], source[rail][0] || (source[rail] == MOST_NEGATIVE)};
    assign triple[rail] = wide + (wide <<< 1);
    assign adjusted_triple[rail] = (W+2)'(adjusted[rail]) + ((W+2)'(adjusted[rail]) <<< 1);
  end

  // QUARTER TURN
  // v_re comes from u_re for n mod 4 = 0 or 2, negated for 2 or 3.
  // v_im comes from u_im for n mod 4 = 0 or 2, negated for 1 or 2.
  logic re_source;
  logic re_flip;
  logic im_source;
  logic im_flip;

  assign re_source = quarter[0];
  assign re_flip = quarter[1];
  assign im_source = !quarter[0];
  assign im_flip = quarter[0] ^ quarter[1];

  assign v_re = re_flip ? negate(source[re_source]) : source[re_source];
  assign v_im = im_flip ? negate(source[im_source]) : source[im_source];

  // DECISIONS
  // A decision is a sign and a flag for magnitude 3. A negated rail saturates at
  // the most positive value, which the tests on u account for.
  logic re_negative;
  logic re_large;
  logic im_negative;
  logic im_large;

  always_comb begin
    re_negative = re_flip ? positive[re_source] : negative[re_source];
    im_negative = im_flip ? positive[im_source] : negative[im_source];
    re_large = re_flip ? ((at_low[re_source] && reach) || above_high[re_source])
                       : (at_high[re_source] || below_low[re_source]);
    im_large = im_flip ? ((at_low[im_source] && reach) || above_high[im_source])
                       : (at_high[im_source] || below_low[im_source]);
    if (known) begin
      re_negative = golay_negative;
      im_negative = golay_negative;
    end
    if (known || !qam16) begin
      re_large = 1'b0;
      im_large = 1'b0;
    end
  end

  // PHASE ERROR
  // error = v_im * d_re - v_re * d_im. Each product is a multiple of one u rail
  // with a sign. A negated rail uses u with its most negative value moved up by
  // one, which gives the saturated negation exactly.
  logic signed [W+1:0] single_a;
  logic signed [W+1:0] triple_a;
  logic signed [W+1:0] single_b;
  logic signed [W+1:0] triple_b;

  assign single_a = (W+2)'(im_flip ? adjusted[im_source] : source[im_source]);
  assign triple_a = im_flip ? adjusted_triple[im_source] : triple[im_source];
  assign single_b = (W+2)'(re_flip ? adjusted[re_source] : source[re_source]);
  assign triple_b = re_flip ? adjusted_triple[re_source] : triple[re_source];

  logic signed [W+1:0] term_a;              // |d_re| * u rail of v_im
  logic signed [W+1:0] term_b;              // |d_im| * u rail of v_re
  logic                term_a_negative;
  logic                term_b_negative;

  assign term_a = re_large ? triple_a : single_a;
  assign term_b = im_large ? triple_b : single_b;
  assign term_a_negative = re_negative ^ im_flip;
  assign term_b_negative = !(im_negative ^ re_flip);

  // A negative term is inverted, and the two +1 go in a third row.
  logic [W+2:0] row_a;
  logic [W+2:0] row_b;
  logic [W+2:0] row_c;
  logic [W+2:0] partial_sum;
  logic [W+2:0] partial_carry;

  assign row_a = (W+3)'(term_a) ^ {(W+3){term_a_negative}};
  assign row_b = (W+3)'(term_b) ^ {(W+3){term_b_negative}};
  assign row_c = (W+3)'({term_a_negative && term_b_negative, term_a_negative ^ term_b_negative});
  assign partial_sum = row_a ^ row_b ^ row_c;
  assign partial_carry = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
  assign error = hold ? '0 : signed'(partial_sum + partial_carry);

endmodule
