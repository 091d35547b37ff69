// Derotation and quarter turn of one symbol, rounded to W bits with a range flag.
module derotator
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic signed [W-1:0] in_re,             // symbol, a cycle ahead of its phasor
  input  logic signed [W-1:0] in_im,
  input  logic [1:0]          quarter,           // n mod 4 of that symbol
  input  logic [23:0]         phasor,            // {cos sign, cos magnitude, sin sign, sin magnitude},
  input  logic [23:0]         phasor_negated,    // a magnitude inverted when its sign is set
  output logic [W-1:0]        out_re,            // rounded rail of v, sign and low bits
  output logic [2:0]          out_re_range,      // {top carry, fits with it, fits without it}
  output logic [W-1:0]        out_im,
  output logic [2:0]          out_im_range
);

  // The symbol is turned by (-j)^n and recoded into radix-4 Booth digits a cycle
  // before its phasor is known, so the loop cycle starts from the digits and the
  // phasor registers. The turn commutes with the derotation. A negated rail takes
  // the negated digits and rounds with 1023 in place of 1024, which gives the
  // negation of the rounded value exactly, ties included. Its saturation to
  // -2^(W-1) + 1 is left to the phase detector.

  localparam int DIGITS    = (W + 1) / 2;
  localparam int SUM_WIDTH = W + 13;
  localparam int SHIFT     = 11;
  localparam int ROWS      = 2 * DIGITS + 2;

  // BOOTH DIGITS
  // Each digit is one of +1, +2, -1 or -2 times the factor, or zero. The real
  // rail takes it one-hot, packed as {minus_two, minus_one, plus_two, plus_one}.
  function automatic logic [4*DIGITS-1:0] recode(input logic signed [W-1:0] value, input logic negate);
    logic [2*DIGITS:0]   extended;
    logic [2:0]          bits;
    logic                one;
    logic                two;
    logic                negative;
    logic [4*DIGITS-1:0] result;
    extended = {{(2 * DIGITS - W){value[W-1]}}, value, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits = extended[2*digit+:3];
      one = bits[1] ^ bits[0];
      two = (bits == 3'b100) || (bits == 3'b011);
      negative = bits[2] ^ negate;
      result[digit] = one && !negative;
      result[DIGITS+digit] = two && !negative;
      result[2*DIGITS+digit] = one && negative;
      result[3*DIGITS+digit] = two && negative;
    end
    return result;
  endfunction

  // The imaginary rail has its own digit registers, so that each register drives
  // one tree. They hold a magnitude and a sign, packed as {negative, two, one},
  // and this other form keeps synthesis from merging them with the real rail's.
  function automatic logic [3*DIGITS-1:0] recode_signed(input logic signed [W-1:0] value, input logic negate);
    logic [2*DIGITS:0]   extended;
    logic [2:0]          bits;
    logic [3*DIGITS-1:0] result;
    extended = {{(2 * DIGITS - W){value[W-1]}}, value, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits = extended[2*digit+:3];
      result[digit] = bits[1] ^ bits[0];
      result[DIGITS+digit] = (bits == 3'b100) || (bits == 3'b011);
      result[2*DIGITS+digit] = bits[2] ^ negate;
    end
    return result;
  endfunction

  // v_re comes from z_re for n mod 4 = 0 or 2, negated for 2 or 3.
  // v_im comes from z_im for n mod 4 = 0 or 2, negated for 1 or 2.
  // The real rail sums z'_re pc + z'_im ps, and the imaginary rail
  // (-z'_im) (-pc) + z'_re (-ps), with z' the turned symbol.
  logic                re_flip;
  logic                im_flip;
  logic signed [W-1:0] re_source;
  logic signed [W-1:0] im_source;

  assign re_flip = quarter[1];
  assign im_flip = quarter[0] ^ quarter[1];
  assign re_source = quarter[0] ? in_im : in_re;
  assign im_source = quarter[0] ? in_re : in_im;

  logic [DIGITS-1:0] re_plus_one;           // z'_re, real rail
  logic [DIGITS-1:0] re_plus_two;
  logic [DIGITS-1:0] re_minus_one;
  logic [DIGITS-1:0] re_minus_two;
  logic [DIGITS-1:0] im_plus_one;           // z'_im, real rail
  logic [DIGITS-1:0] im_plus_two;
  logic [DIGITS-1:0] im_minus_one;
  logic [DIGITS-1:0] im_minus_two;
  logic [DIGITS-1:0] cos_one;               // -z'_im, imaginary rail
  logic [DIGITS-1:0] cos_two;
  logic [DIGITS-1:0] cos_digit_negative;
  logic [DIGITS-1:0] sin_one;               // z'_re, imaginary rail
  logic [DIGITS-1:0] sin_two;
  logic [DIGITS-1:0] sin_digit_negative;
  logic              re_negated;
  logic              im_negated;

  always_ff @(posedge clk) begin
    {re_minus_two, re_minus_one, re_plus_two, re_plus_one} <= recode(re_source, re_flip);
    {im_minus_two, im_minus_one, im_plus_two, im_plus_one} <= recode(im_source, im_flip);
    {cos_digit_negative, cos_two, cos_one} <= recode_signed(im_source, !im_flip);
    {sin_digit_negative, sin_two, sin_one} <= recode_signed(re_source, re_flip);
    re_negated <= re_flip;
    im_negated <= im_flip;
  end

  // PARTIAL PRODUCTS
  // The factor comes as its one's complement, so a multiple k * M of a negative
  // factor (s = 1) reads as k * M - 1. A row is that multiple or its inverse, and
  // the correction row puts back s, or 1 - s for an inverted row. Each row has
  // its sign bit inverted in place of a sign extension, and the rounding row
  // holds the constant that this takes away.
  localparam int MULTIPLE_WIDTH = 13;

  function automatic logic [MULTIPLE_WIDTH-1:0] product_row(input logic plus_one, input logic plus_two,
                                                            input logic minus_one, input logic minus_two,
                                                            input logic sign, input logic [10:0] magnitude);
    logic [MULTIPLE_WIDTH-1:0] single;
    logic [MULTIPLE_WIDTH-1:0] double;
    logic [MULTIPLE_WIDTH-1:0] row;
    single = {sign, sign, magnitude};
    double = {sign, magnitude, sign};
    row = ({MULTIPLE_WIDTH{plus_one}} & single) | ({MULTIPLE_WIDTH{plus_two}} & double)
        | ({MULTIPLE_WIDTH{minus_one}} & ~single) | ({MULTIPLE_WIDTH{minus_two}} & ~double);
    return {!row[MULTIPLE_WIDTH-1], row[MULTIPLE_WIDTH-2:0]};
  endfunction

  // The same row from a magnitude and a sign. A zero digit with its sign set
  // gives -1 here, which its correction of 1 cancels.
  function automatic logic [MULTIPLE_WIDTH-1:0] signed_row(input logic one, input logic two, input logic negative,
                                                           input logic sign, input logic [10:0] magnitude);
    logic [MULTIPLE_WIDTH-1:0] row;
    row = ({MULTIPLE_WIDTH{one}} & {sign, sign, magnitude}) | ({MULTIPLE_WIDTH{two}} & {sign, magnitude, sign});
    row = row ^ {MULTIPLE_WIDTH{negative}};
    return {!row[MULTIPLE_WIDTH-1], row[MULTIPLE_WIDTH-2:0]};
  endfunction

  function automatic logic [SUM_WIDTH-1:0] sign_constant();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      total = total - (SUM_WIDTH'(2) << (MULTIPLE_WIDTH - 1 + 2 * digit));
    return total;
  endfunction

  localparam logic [SUM_WIDTH-1:0] ROUND         = sign_constant() + SUM_WIDTH'(1 << (SHIFT - 1));
  localparam logic [SUM_WIDTH-1:0] ROUND_NEGATED = sign_constant() + SUM_WIDTH'((1 << (SHIFT - 1)) - 1);

  // The real rail takes the phasor and the imaginary rail its negation, each
  // from its own register.
  logic        cos_negative;
  logic [10:0] cos_magnitude;
  logic        sin_negative;
  logic [10:0] sin_magnitude;
  logic        negated_cos_negative;
  logic [10:0] negated_cos_magnitude;
  logic        negated_sin_negative;
  logic [10:0] negated_sin_magnitude;

  assign {cos_negative, cos_magnitude, sin_negative, sin_magnitude} = phasor;
  assign {negated_cos_negative, negated_cos_magnitude, negated_sin_negative, negated_sin_magnitude} = phasor_negated;

  logic [ROWS-1:0][SUM_WIDTH-1:0] re_rows;
  logic [ROWS-1:0][SUM_WIDTH-1:0] im_rows;
  logic [SUM_WIDTH-1:0]           re_correction;
  logic [SUM_WIDTH-1:0]           im_correction;

  logic [DIGITS-1:0] re_plus;
  logic [DIGITS-1:0] re_minus;
  logic [DIGITS-1:0] im_plus;
  logic [DIGITS-1:0] im_minus;
  logic [DIGITS-1:0] re_cos_fix;
  logic [DIGITS-1:0] re_sin_fix;
  logic [DIGITS-1:0] im_cos_fix;
  logic [DIGITS-1:0] im_sin_fix;

  assign re_plus = re_plus_one | re_plus_two;
  assign re_minus = re_minus_one | re_minus_two;
  assign im_plus = im_plus_one | im_plus_two;
  assign im_minus = im_minus_one | im_minus_two;
  assign re_cos_fix = (re_plus & {DIGITS{cos_negative}}) | (re_minus & {DIGITS{!cos_negative}});
  assign re_sin_fix = (im_plus & {DIGITS{sin_negative}}) | (im_minus & {DIGITS{!sin_negative}});
  assign im_cos_fix = cos_digit_negative ^ ({DIGITS{negated_cos_negative}} & (cos_one | cos_two));
  assign im_sin_fix = sin_digit_negative ^ ({DIGITS{negated_sin_negative}} & (sin_one | sin_two));

  always_comb begin
    re_correction = '0;
    im_correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      re_rows[2*digit] = SUM_WIDTH'(product_row(re_plus_one[digit], re_plus_two[digit], re_minus_one[digit],
                                                re_minus_two[digit], cos_negative, cos_magnitude)) << (2 * digit);
      re_rows[2*digit+1] = SUM_WIDTH'(product_row(im_plus_one[digit], im_plus_two[digit], im_minus_one[digit],
                                                  im_minus_two[digit], sin_negative, sin_magnitude)) << (2 * digit);
      im_rows[2*digit] = SUM_WIDTH'(signed_row(cos_one[digit], cos_two[digit], cos_digit_negative[digit],
                                               negated_cos_negative, negated_cos_magnitude)) << (2 * digit);
      im_rows[2*digit+1] = SUM_WIDTH'(signed_row(sin_one[digit], sin_two[digit], sin_digit_negative[digit],
                                                 negated_sin_negative, negated_sin_magnitude)) << (2 * digit);
      re_correction[2*digit+:2] = {re_cos_fix[digit] && re_sin_fix[digit], re_cos_fix[digit] ^ re_sin_fix[digit]};
      im_correction[2*digit+:2] = {im_cos_fix[digit] && im_sin_fix[digit], im_cos_fix[digit] ^ im_sin_fix[digit]};
    end
    re_rows[2*DIGITS] = re_correction;
    im_rows[2*DIGITS] = im_correction;
    re_rows[2*DIGITS+1] = re_negated ? ROUND_NEGATED : ROUND;
    im_rows[2*DIGITS+1] = im_negated ? ROUND_NEGATED : ROUND;
  end

  // COMPRESSOR TREES
  function automatic int next_rows(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = next_rows(count);
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [1:0][SUM_WIDTH-1:0] re_pair;
  logic [1:0][SUM_WIDTH-1:0] im_pair;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);

      logic [COUNT-1:0][SUM_WIDTH-1:0] node;

      if (level == 0) begin : g_leaf
        assign node = (rail == 0) ? re_rows : im_rows;
      end else begin : g_reduce
        localparam int PREVIOUS = rows_at(level - 1);
        localparam int GROUPS   = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [SUM_WIDTH-1:0] a;
          logic [SUM_WIDTH-1:0] b;
          logic [SUM_WIDTH-1:0] c;

          assign a = g_level[level-1].node[3*group];
          assign b = g_level[level-1].node[3*group+1];
          assign c = g_level[level-1].node[3*group+2];
          assign node[2*group] = a ^ b ^ c;
          assign node[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
          assign node[2*GROUPS+rest] = g_level[level-1].node[3*GROUPS+rest];
        end
      end
    end
  end

  assign re_pair = g_rail[0].g_level[LEVELS].node;
  assign im_pair = g_rail[1].g_level[LEVELS].node;

  // ROUNDING
  // The sum below bit SHIFT + W - 1 goes through one carry tree, which gives the
  // result bits under the top and the carry into it. The top bits are summed and
  // tested for both values of that carry, and the next stage selects the range
  // flag by the carry and saturates, after the register.
  localparam int CARRY_WIDTH = SHIFT + W - 1;
  localparam int CARRY_LEVELS = $clog2(CARRY_WIDTH);
  localparam int TOP_WIDTH = SUM_WIDTH - CARRY_WIDTH;

  logic [1:0][W-1:0] rounded;
  logic [1:0][2:0]   rounded_range;

  for (genvar rail = 0; rail < 2; rail++) begin : g_round
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;

    assign sum = (rail == 0) ? re_pair[0] : im_pair[0];
    assign carry = (rail == 0) ? re_pair[1] : im_pair[1];

    // Kogge-Stone carries. Every level is a kept net, because synthesis would
    // otherwise fold the tree into a ripple carry, which misses the cycle.
    (* keep *) logic [CARRY_LEVELS:0][CARRY_WIDTH-1:0]   generate_bits;
    (* keep *) logic [CARRY_LEVELS-1:0][CARRY_WIDTH-1:0] propagate_bits;

    assign generate_bits[0] = sum[CARRY_WIDTH-1:0] & carry[CARRY_WIDTH-1:0];
    assign propagate_bits[0] = sum[CARRY_WIDTH-1:0] ^ carry[CARRY_WIDTH-1:0];

    for (genvar level = 0; level < CARRY_LEVELS; level++) begin : g_level
      for (genvar position = 0; position < CARRY_WIDTH; position++) begin : g_position
        if (position >= (1 << level)) begin : g_merge
          assign generate_bits[level+1][position] = generate_bits[level][position]
                                                 || (propagate_bits[level][position]
                                                     && generate_bits[level][position-(1<<level)]);
        end else begin : g_pass
          assign generate_bits[level+1][position] = generate_bits[level][position];
        end
        if (level + 1 < CARRY_LEVELS) begin : g_propagate
          if (position >= (1 << level)) begin : g_merge
            assign propagate_bits[level+1][position] = propagate_bits[level][position]
                                                    && propagate_bits[level][position-(1<<level)];
          end else begin : g_pass
            assign propagate_bits[level+1][position] = propagate_bits[level][position];
          end
        end
      end
    end

    logic [W-2:0]         low;
    logic                 top_carry;
    logic [TOP_WIDTH-1:0] top;
    logic [TOP_WIDTH-1:0] top_plus;
    logic                 fits;
    logic                 fits_plus;
    logic                 negative;

    assign low = propagate_bits[0][CARRY_WIDTH-1:SHIFT] ^ generate_bits[CARRY_LEVELS][CARRY_WIDTH-2:SHIFT-1];
    assign top_carry = generate_bits[CARRY_LEVELS][CARRY_WIDTH-1];
    assign top = sum[SUM_WIDTH-1:CARRY_WIDTH] + carry[SUM_WIDTH-1:CARRY_WIDTH];
    assign top_plus = sum[SUM_WIDTH-1:CARRY_WIDTH] + carry[SUM_WIDTH-1:CARRY_WIDTH] + TOP_WIDTH'(1);
    assign fits = (top == '0) || (top == '1);
    assign fits_plus = (top_plus == '0) || (top_plus == '1);
    assign negative = top_carry ? top_plus[TOP_WIDTH-1] : top[TOP_WIDTH-1];
    assign rounded[rail] = {negative, low};
    assign rounded_range[rail] = {top_carry, fits_plus, fits};
  end

  assign out_re = rounded[0];
  assign out_re_range = rounded_range[0];
  assign out_im = rounded[1];
  assign out_im_range = rounded_range[1];

endmodule
