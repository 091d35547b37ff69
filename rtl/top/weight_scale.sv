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

  // |H| <= 2^W and r1 < 2^16, so each product fits in W + 17 bits.
  localparam int PARTIAL = W + 11;
  localparam int PRODUCT = W + 17;
  localparam int SPREAD = PRODUCT + 16;
  localparam logic signed [SPREAD-1:0] PART_MAX = 131071;
  localparam logic signed [SPREAD-1:0] PART_MIN = -131072;

  // PARTIAL PRODUCTS
  logic signed [PARTIAL-1:0] high_re;
  logic signed [PARTIAL-1:0] low_re;
  logic signed [PARTIAL-1:0] high_im;
  logic signed [PARTIAL-1:0] low_im;
  logic [5:0]                amount_partial;
  logic                      zero_partial;

  // The shift sh = 39 - Q - lz runs from -15 to 39. Both directions become one right
  // shift of the product placed 16 bits up, by amount = sh + 15.
  always_ff @(posedge clk) begin
    high_re <= PARTIAL'(h_re) * PARTIAL'($signed({1'b0, r1[15:8]}));
    low_re <= PARTIAL'(h_re) * PARTIAL'($signed({1'b0, r1[7:0]}));
    high_im <= PARTIAL'(h_im_negative) * PARTIAL'($signed({1'b0, r1[15:8]}));
    low_im <= PARTIAL'(h_im_negative) * PARTIAL'($signed({1'b0, r1[7:0]}));
    amount_partial <= 6'd54 - 6'(weight_shift) - 6'(lz);
    zero_partial <= zero;
  end

  // PRODUCTS
  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;
  logic [5:0]                amount;
  logic                      zero_product;

  always_ff @(posedge clk) begin
    product_re <= (PRODUCT'(high_re) <<< 8) + PRODUCT'(low_re);
    product_im <= (PRODUCT'(high_im) <<< 8) + PRODUCT'(low_im);
    amount <= amount_partial;
    zero_product <= zero_partial;
  end

  // SHIFT AND CLAMP
  // The shift leaves v * 2^(1 - sh). Clamping it to 18 bits keeps the final result,
  // which saturates to 16 bits after the last halving.
  logic signed [SPREAD-1:0] spread_re;
  logic signed [SPREAD-1:0] spread_im;
  logic signed [17:0]       part_re;
  logic signed [17:0]       part_im;
  logic                     zero_part;

  assign spread_re = $signed({product_re, 16'd0}) >>> amount;
  assign spread_im = $signed({product_im, 16'd0}) >>> amount;

  always_ff @(posedge clk) begin
    part_re <= clamp_18(spread_re);
    part_im <= clamp_18(spread_im);
    zero_part <= zero_product;
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk) begin
    weight_re <= zero_part ? 16'sd0 : round_16(part_re);
    weight_im <= zero_part ? 16'sd0 : round_16(part_im);
  end

  function automatic logic signed [17:0] clamp_18(input logic signed [SPREAD-1:0] value);
    if (value > PART_MAX)
      return 18'sd131071;
    else if (value < PART_MIN)
      return -18'sd131072;
    else
      return 18'(value);
  endfunction

  function automatic logic signed [15:0] round_16(input logic signed [17:0] value);
    logic signed [18:0] halved;
    halved = ($signed({value[17], value}) + 19'sd1) >>> 1;
    if (halved > 19'sd32767)
      return 16'sd32767;
    else if (halved < -19'sd32768)
      return -16'sd32768;
    else
      return 16'(halved);
  endfunction

endmodule
