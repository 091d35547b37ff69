// Proportional-integral loop filter and phase accumulator of the phase tracker.
module loop_filter
  import fde_pkg::*;
(
  input  logic signed [W+2:0]  error,
  input  logic [3:0]           kp,
  input  logic [3:0]           ki,
  input  logic [W+2:0]         proportional_mask,  // error bits that must equal its sign
  input  logic                 restart,            // training block start: theta and I from zero
  input  logic [15:0]          theta,
  input  logic [23:0]          integral_sum,       // integral before saturation
  input  logic                 integral_clamped,   // overflowed, towards the sign below
  input  logic                 integral_negative,
  output logic [15:0]          theta_next,
  output logic [23:0]          integral_sum_next,
  output logic                 integral_clamped_next,
  output logic                 integral_negative_next
);

  localparam int SHIFTED_WIDTH = W + 3 + 15;
  localparam int HIGH_WIDTH    = SHIFTED_WIDTH - 22;   // sum bits from 23 up

  localparam logic signed [23:0] MOST_POSITIVE = 24'sh7F_FFFF;
  localparam logic signed [23:0] MOST_NEGATIVE = 24'sh80_0000;

  // One 3:2 compressor stage over 24 bits, returned as {sum, carry}.
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // STATE AT A TRAINING START
  // The integral is held unsaturated with its overflow flags, and saturated here
  // while the error is shifted, which keeps the saturation off the cycle's end.
  logic [15:0]        theta_base;
  logic signed [23:0] integral;
  logic signed [23:0] integral_base;

  assign theta_base = restart ? '0 : theta;
  assign integral = !integral_clamped ? integral_sum : (integral_negative ? MOST_NEGATIVE : MOST_POSITIVE);
  assign integral_base = restart ? '0 : integral;

  // PROPORTIONAL TERM
  // The saturation test looks at the error itself, in parallel with the shift.
  logic signed [23:0] error_proportional;
  logic               error_negative;
  logic               proportional_clamped;
  logic signed [23:0] proportional;

  assign error_proportional = 24'(error) <<< kp;
  assign error_negative = error < 0;
  assign proportional_clamped = ((error ^ {(W+3){error_negative}}) & proportional_mask) != '0;

  assign proportional = !proportional_clamped ? error_proportional
                      : (error_negative ? MOST_NEGATIVE : MOST_POSITIVE);

  // ADDERS
  // Kogge-Stone carries for the four 24-bit sums below. Every level is a kept
  // net, because synthesis would otherwise fold each tree into a ripple carry,
  // which misses the cycle.
  localparam int LEVELS = 5;

  logic [3:0][23:0] addend_a;
  logic [3:0][23:0] addend_b;
  logic [3:0][23:0] total;

  for (genvar index = 0; index < 4; index++) begin : g_adder
    (* keep *) logic [LEVELS:0][23:0]   generate_bits;
    (* keep *) logic [LEVELS-1:0][23:0] propagate_bits;

    assign generate_bits[0] = addend_a[index] & addend_b[index];
    assign propagate_bits[0] = addend_a[index] ^ addend_b[index];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar position = 0; position < 24; position++) begin : g_position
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

    assign total[index] = propagate_bits[0] ^ {generate_bits[LEVELS][22:0], 1'b0};
  end

  // INTEGRATOR
  // The bits above 22 are summed and tested for both carries from the low part,
  // so that the overflow test waits only for that carry.
  logic signed [SHIFTED_WIDTH-1:0] error_integral;
  logic [23:0]                     low_sum;
  logic [HIGH_WIDTH-1:0]           high_integral;
  logic [HIGH_WIDTH-1:0]           high_error;
  logic [HIGH_WIDTH-1:0]           high_without_carry;
  logic [HIGH_WIDTH-1:0]           high_with_carry;
  logic                            clamped_without_carry;
  logic                            clamped_with_carry;

  assign error_integral = SHIFTED_WIDTH'(error) <<< ki;
  assign addend_a[0] = {1'b0, integral_base[22:0]};
  assign addend_b[0] = {1'b0, error_integral[22:0]};
  assign low_sum = total[0];
  assign high_integral = {HIGH_WIDTH{integral_base[23]}};
  assign high_error = HIGH_WIDTH'(signed'(error_integral[SHIFTED_WIDTH-1:23]));
  assign high_without_carry = high_integral + high_error;
  assign high_with_carry = high_integral + high_error + HIGH_WIDTH'(1);
  assign clamped_without_carry = (high_without_carry != '0) && (high_without_carry != '1);
  assign clamped_with_carry = (high_with_carry != '0) && (high_with_carry != '1);

  assign integral_clamped_next = low_sum[23] ? clamped_with_carry : clamped_without_carry;
  assign integral_negative_next = low_sum[23] ? high_with_carry[HIGH_WIDTH-1] : high_without_carry[HIGH_WIDTH-1];
  assign integral_sum_next[23] = low_sum[23] ? high_with_carry[0] : high_without_carry[0];
  assign integral_sum_next[22:0] = low_sum[22:0];

  // PHASE ACCUMULATOR
  // theta + ((P + I) >> 8) is bits [23:8] of theta * 256 + P + I. The three
  // choices of the saturated I are summed in parallel with the integrator, so that
  // only a final select follows its overflow test.
  logic [23:0] theta_scaled;
  logic [47:0] free_first;
  logic [47:0] free_second;
  logic [47:0] high_terms;
  logic [47:0] low_terms;
  logic [15:0] free_total;
  logic [15:0] high_total;
  logic [15:0] low_total;

  assign theta_scaled = {theta_base, 8'd0};
  assign free_first = compress(theta_scaled, integral_base, error_integral[23:0]);
  assign free_second = compress(free_first[47:24], free_first[23:0], proportional);
  assign high_terms = compress(theta_scaled, proportional, MOST_POSITIVE);
  assign low_terms = compress(theta_scaled, proportional, MOST_NEGATIVE);

  assign addend_a[1] = free_second[47:24];
  assign addend_b[1] = free_second[23:0];
  assign addend_a[2] = high_terms[47:24];
  assign addend_b[2] = high_terms[23:0];
  assign addend_a[3] = low_terms[47:24];
  assign addend_b[3] = low_terms[23:0];

  assign free_total = total[1][23:8];
  assign high_total = total[2][23:8];
  assign low_total = total[3][23:8];

  assign theta_next = !integral_clamped_next ? free_total : (integral_negative_next ? low_total : high_total);

endmodule
