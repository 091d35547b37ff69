// Weight rails from the channel estimate and the reciprocal, rounded and saturated to 16 bits.
module weight_scale
  import fde_pkg::*;
(
  input  logic               clk,
  input  logic signed [W:0]   h_re,
  input  logic signed [W+1:0] h_im_negative,
  input  logic [15:0]         r1,
  input  logic [4:0]          lz,
  input  logic                zero,
  input  logic [4:0]          weight_shift,
  output logic signed [15:0]  weight_re,
  output logic signed [15:0]  weight_im
);

  // |H| <= 2^W and r1 < 2^16, so |H r1| < 2^(W+16), and the rounding term adds at most
  // 2^(W+16). For a shift sh = 39 - Q - lz of W + 17 or more every weight rounds to 0,
  // so the shift is clamped there. Both directions become one right shift by
  // amount = sh + 15 of the sum placed 15 bits up.
  localparam int ROWS = W + 2;
  localparam int PRODUCT = W + 18;
  localparam logic [5:0] AMOUNT_BIAS = 6'd54;  // 39 + 15
  localparam logic [5:0] AMOUNT_MAX = 6'(W + 32);

  // PRODUCT ROWS
  logic [ROWS-1:0][PRODUCT-1:0] rows_re;
  logic [ROWS-1:0][PRODUCT-1:0] rows_im;
  logic [1:0][PRODUCT-1:0]      pair_re;
  logic [1:0][PRODUCT-1:0]      pair_im;
  logic [5:0]                   amount_full;
  logic [5:0]                   amount_clamped;
  logic [5:0]                   amount_rows;
  logic [PRODUCT-1:0]           rounding;
  logic                         zero_rows;

  assign rows_re = product_rows((W+2)'(h_re), r1);
  assign rows_im = product_rows(h_im_negative, r1);
  assign amount_full = AMOUNT_BIAS - 6'(weight_shift) - 6'(lz);
  assign amount_clamped = (amount_full > AMOUNT_MAX) ? AMOUNT_MAX : amount_full;

  always_ff @(posedge clk) begin
    pair_re <= compress(rows_re);
    pair_im <= compress(rows_im);
    amount_rows <= amount_clamped;
    rounding <= round_term(amount_clamped);
    zero_rows <= zero;
  end

  // SUM AND ROUNDING
  // The weight fits in 16 bits when every bit of the sum from bit amount upwards equals
  // its sign. The mask selects those bits. The shift amount is decoded into one-hot
  // steps of 8 and of 1 here, so that the shift itself is two AND-OR selections.
  logic signed [PRODUCT-1:0] sum_re;
  logic signed [PRODUCT-1:0] sum_im;
  logic [PRODUCT-2:0]        mask;
  logic [5:0]                coarse;
  logic [7:0]                fine;
  logic                      zero_sum;

  always_ff @(posedge clk) begin
    sum_re <= pair_re[0] + pair_re[1] + rounding;
    sum_im <= pair_im[0] + pair_im[1] + rounding;
    for (int j = 0; j < PRODUCT - 1; j++)
      mask[j] <= (6'(j) >= amount_rows);
    for (int c = 0; c < 6; c++)
      coarse[c] <= (amount_rows[5:3] == 3'(c));
    for (int f = 0; f < 8; f++)
      fine[f] <= (amount_rows[2:0] == 3'(f));
    zero_sum <= zero_rows;
  end

  // SHIFT AND SATURATE
  logic [15:0] spread_re;
  logic [15:0] spread_im;
  logic        fits_re;
  logic        fits_im;

  assign spread_re = shift(sum_re, coarse, fine);
  assign spread_im = shift(sum_im, coarse, fine);
  assign fits_re = ((sum_re[PRODUCT-2:0] ^ {(PRODUCT-1){sum_re[PRODUCT-1]}}) & mask) == '0;
  assign fits_im = ((sum_im[PRODUCT-2:0] ^ {(PRODUCT-1){sum_im[PRODUCT-1]}}) & mask) == '0;

  always_ff @(posedge clk) begin
    weight_re <= zero_sum ? 16'sd0 : saturate(spread_re, fits_re, sum_re[PRODUCT-1]);
    weight_im <= zero_sum ? 16'sd0 : saturate(spread_im, fits_im, sum_im[PRODUCT-1]);
  end

  // Rows of h * r1 for a signed h. The row of the sign bit is negated as ~x + 1, and
  // its +1 goes into bit 0 of the row for bit 1, which is free.
  function automatic logic [ROWS-1:0][PRODUCT-1:0] product_rows(input logic [W+1:0] h, input logic [15:0] r);
    logic [ROWS-1:0][PRODUCT-1:0] rows;
    for (int j = 0; j < W + 1; j++)
      rows[j] = h[j] ? (PRODUCT'(r) << j) : '0;
    rows[W+1] = h[W+1] ? ~(PRODUCT'(r) << (W + 1)) : '0;
    rows[1][0] = h[W+1];
    return rows;
  endfunction

  // 2^(sh - 1) for a shift above 0, added before the shift for round half up.
  function automatic logic [PRODUCT-1:0] round_term(input logic [5:0] amount_value);
    logic [PRODUCT-1:0] term;
    for (int j = 0; j < PRODUCT; j++)
      term[j] = (amount_value == 6'(j + 16));
    return term;
  endfunction

  // Bits 15:0 of the sum placed 15 bits up and shifted right by 8 coarse + fine.
  function automatic logic [15:0] shift(input logic signed [PRODUCT-1:0] sum, input logic [5:0] coarse_step, input logic [7:0] fine_step);
    logic signed [PRODUCT+14:0] placed;
    logic [22:0]                middle;
    logic [15:0]                result;
    placed = {sum, 15'd0};
    middle = '0;
    for (int c = 0; c < 6; c++)
      middle |= coarse_step[c] ? 23'(placed >>> (8 * c)) : '0;
    result = '0;
    for (int f = 0; f < 8; f++)
      result |= fine_step[f] ? 16'(middle >> f) : '0;
    return result;
  endfunction

  function automatic logic signed [15:0] saturate(input logic [15:0] value, input logic fits, input logic negative);
    if (fits)
      return value;
    else if (negative)
      return -16'sd32768;
    else
      return 16'sd32767;
  endfunction

  // Reduces the rows to two with rows of full adders, three rows into two per group,
  // until two are left.
  function automatic logic [1:0][PRODUCT-1:0] compress(input logic [ROWS-1:0][PRODUCT-1:0] rows);
    logic [ROWS-1:0][PRODUCT-1:0] work;
    logic [ROWS-1:0][PRODUCT-1:0] next;
    int                           remaining;
    int                           kept;
    work = rows;
    remaining = ROWS;
    while (remaining > 2) begin
      next = '0;
      kept = 0;
      for (int i = 0; i + 2 < remaining; i += 3) begin
        next[kept] = work[i] ^ work[i + 1] ^ work[i + 2];
        next[kept + 1] = ((work[i] & work[i + 1]) | (work[i] & work[i + 2]) | (work[i + 1] & work[i + 2])) << 1;
        kept += 2;
      end
      for (int i = remaining - remaining % 3; i < remaining; i++) begin
        next[kept] = work[i];
        kept++;
      end
      work = next;
      remaining = kept;
    end
    return work[1:0];
  endfunction

endmodule
