// Saturation, symbol decision and phase error of one derotated and turned symbol.
module phase_detector
  import fde_pkg::*;
(
  input  logic [W-1:0]          v_re_rounded,     // rounded rail of v, sign and low bits
  input  logic [2:0]            v_re_range,       // {carry, fits with it, fits without it}
  input  logic [W-1:0]          v_im_rounded,
  input  logic [2:0]            v_im_range,
  input  logic [1:0]            quarter,          // n mod 4
  input  logic                  known,            // reference from the Golay sequence
  input  logic                  golay_negative,
  input  logic                  hold,             // error forced to zero
  input  logic                  qam16,
  input  logic                  reach,            // 2a within the W-bit range
  input  logic signed [W+1:0]   threshold_high,   // 2a
  input  logic signed [W+1:0]   threshold_low,    // -2a
  output logic signed [W-1:0]   v_re,
  output logic signed [W-1:0]   v_im,
  output logic signed [W+2:0]   error
);

  // SATURATION
  // Index 0 is v_re and index 1 is v_im. A rail fits W bits as its range flags
  // say, or saturates to its sign. A rail that the quarter turn negated saturates
  // to -2^(W-1) + 1, as the negation of a saturated value does.
  logic [W-1:0]        rounded [2];
  logic [1:0]          fits;
  logic [1:0]          negated;
  logic signed [W-1:0] value [2];
  logic [1:0]          negative;
  logic [1:0]          outer;                 // |d| = 3, the outer level

  assign rounded[0] = v_re_rounded;
  assign rounded[1] = v_im_rounded;
  assign fits[0] = v_re_range[2] ? v_re_range[1] : v_re_range[0];
  assign fits[1] = v_im_range[2] ? v_im_range[1] : v_im_range[0];
  assign negated = {quarter[0] ^ quarter[1], quarter[1]};

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic low_zero;
    logic lowest;
    logic at_high;
    logic below_low;

    assign negative[rail] = rounded[rail][W-1];
    assign low_zero = rounded[rail][W-2:0] == '0;
    assign lowest = negated[rail] && negative[rail] && (!fits[rail] || low_zero);
    assign value[rail] = fits[rail] ? {rounded[rail][W-1:1], rounded[rail][0] || lowest}
                                    : {negative[rail], {(W - 2){!negative[rail]}}, !negative[rail] || lowest};

    // The thresholds are even, so moving the lowest value up by one changes neither test.
    assign at_high = fits[rail] ? (signed'((W+2)'(signed'(rounded[rail]))) >= threshold_high)
                                : (!negative[rail] && reach);
    assign below_low = fits[rail] ? (signed'((W+2)'(signed'(rounded[rail]))) < threshold_low)
                                  : (negative[rail] && reach);
    assign outer[rail] = qam16 && !known && (at_high || below_low);
  end

  assign v_re = value[0];
  assign v_im = value[1];

  // PHASE ERROR
  // error = v_im * d_re - v_re * d_im. The sign of each decision is the sign of
  // its rail, or the Golay sign for a known symbol.
  logic         term_a_negative;            // sign of v_im * d_re
  logic         term_b_negative;            // sign of -v_re * d_im
  logic [W+2:0] single_a;
  logic [W+2:0] single_b;

  assign term_a_negative = known ? golay_negative : negative[0];
  assign term_b_negative = !(known ? golay_negative : negative[1]);
  assign single_a = (W+3)'(value[1]);
  assign single_b = (W+3)'(value[0]);

  // The error is summed for each pair of magnitudes (1 or 3) while the slicer
  // decides, and the decisions select at the end. A magnitude of 3 adds the rail
  // once more, doubled. A negative term is inverted, and its +1s go in a last row.
  logic [3:0][W+2:0] candidate;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam bit TRIPLE_A = pair[0];
    localparam bit TRIPLE_B = pair[1];

    logic [4:0][W+2:0] rows;
    logic [W+2:0]      first_sum;
    logic [W+2:0]      first_carry;
    logic [W+2:0]      second_sum;
    logic [W+2:0]      second_carry;
    logic [W+2:0]      sum;
    logic [W+2:0]      carry;

    assign rows[0] = single_a ^ {(W+3){term_a_negative}};
    assign rows[1] = single_b ^ {(W+3){term_b_negative}};
    assign rows[2] = TRIPLE_A ? ((single_a << 1) ^ {(W+3){term_a_negative}}) : '0;
    assign rows[3] = TRIPLE_B ? ((single_b << 1) ^ {(W+3){term_b_negative}}) : '0;
    assign rows[4] = (W+3)'({1'b0, term_a_negative && TRIPLE_A, term_a_negative && !TRIPLE_A})
                   + (W+3)'({1'b0, term_b_negative && TRIPLE_B, term_b_negative && !TRIPLE_B});

    assign first_sum = rows[0] ^ rows[1] ^ rows[4];
    assign first_carry = ((rows[0] & rows[1]) | (rows[0] & rows[4]) | (rows[1] & rows[4])) << 1;
    assign second_sum = first_sum ^ first_carry ^ rows[2];
    assign second_carry = ((first_sum & first_carry) | (first_sum & rows[2]) | (first_carry & rows[2])) << 1;
    assign sum = second_sum ^ second_carry ^ rows[3];
    assign carry = ((second_sum & second_carry) | (second_sum & rows[3]) | (second_carry & rows[3])) << 1;

    // Kogge-Stone carries. Every level is a kept net, because synthesis would
    // otherwise fold the tree into a ripple carry, which misses the cycle.
    localparam int LEVELS = $clog2(W + 3);

    (* keep *) logic [LEVELS:0][W+2:0]   generate_bits;
    (* keep *) logic [LEVELS-1:0][W+2:0] propagate_bits;

    assign generate_bits[0] = sum & carry;
    assign propagate_bits[0] = sum ^ carry;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar position = 0; position < W + 3; position++) begin : g_position
        if (position >= (1 << level)) begin : g_merge
          assign generate_bits[level+1][position] = generate_bits[level][position]
                                                 || (propagate_bits[level][position]
                                                     && generate_bits[level][position-(1<<level)]);
        end else begin : g_pass
          assign generate_bits[level+1][position] = generate_bits[level][position];
        end
        if (level + 1 < LEVELS) begin : g_propagate
          if (position >= (1 << level)) begin : g_merge
            assign propagate_bits[level+1][position] = propagate_bits[level][position]
                                                    && propagate_bits[level][position-(1<<level)];
          end else begin : g_pass
            assign propagate_bits[level+1][position] = propagate_bits[level][position];
          end
        end
      end
    end

    assign candidate[pair] = propagate_bits[0] ^ {generate_bits[LEVELS][W+1:0], 1'b0};
  end

  assign error = hold ? '0 : signed'(candidate[{outer[1], outer[0]}]);

endmodule
