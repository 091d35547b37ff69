// Multiplication by W8^power, or W8^-power when CONJUGATE is set, over three cycles.
module rotate_w8
  import fde_pkg::*;
#(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          power,
  input  logic                in_valid,
  input  logic [8:0]          in_pos,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                next_valid,  // sample that enters the output register at the next edge
  output logic                next_odd,
  output logic                out_valid,
  output logic [8:0]          out_pos,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam logic signed [W+8:0] FACTOR = (W+9)'(181);  // 256 / sqrt(2)
  localparam logic signed [W+9:0] HALF = (W+10)'(128);
  localparam logic signed [W+9:0] MAXIMUM = (W+10)'((1 << (W - 1)) - 1);
  localparam logic signed [W+9:0] MINIMUM = -(W+10)'(1 << (W - 1));

  // Weights of the two scaled rails in each output: 2'b01 adds, 2'b11 subtracts, 2'b00 drops.
  function automatic logic signed [W+9:0] weigh(input logic signed [W+8:0] value, input logic [1:0] weight);
    case (weight)
      2'b01: return (W+10)'(value);
      2'b11: return -(W+10)'(value);
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [W-1:0] saturate(input logic signed [W+9:0] value);
    if (value > MAXIMUM)
      return MAXIMUM[W-1:0];
    if (value < MINIMUM)
      return MINIMUM[W-1:0];
    return value[W-1:0];
  endfunction

  // SCALING
  // Odd powers multiply both rails by 181. The others shift them left by 8 bits, so that
  // the final rounding gives them back unchanged.
  logic signed [W+8:0] product_re;
  logic signed [W+8:0] product_im;
  logic [7:0]          weights;  // {re from re, re from im, im from re, im from im}

  assign product_re = power[0] ? (W+9)'(in_re) * FACTOR : (W+9)'(in_re) <<< 8;
  assign product_im = power[0] ? (W+9)'(in_im) * FACTOR : (W+9)'(in_im) <<< 8;

  always_comb begin
    case (power)
      2'd1: weights = CONJUGATE ? 8'b01_11_01_01 : 8'b01_01_11_01;
      2'd2: weights = CONJUGATE ? 8'b00_11_01_00 : 8'b00_01_11_00;
      2'd3: weights = CONJUGATE ? 8'b11_11_01_11 : 8'b11_01_11_11;
      default: weights = 8'b01_00_00_01;
    endcase
  end

  logic                scaled_valid;
  logic [8:0]          scaled_pos;
  logic [7:0]          scaled_weights;
  logic signed [W+8:0] scaled_re;
  logic signed [W+8:0] scaled_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    scaled_pos     <= in_pos;
    scaled_weights <= weights;
    scaled_re      <= product_re;
    scaled_im      <= product_im;
  end

  // SUM
  logic [8:0]          total_pos;
  logic signed [W+9:0] total_re;
  logic signed [W+9:0] total_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    total_pos <= scaled_pos;
    total_re  <= weigh(scaled_re, scaled_weights[7:6]) + weigh(scaled_im, scaled_weights[5:4]) + HALF;
    total_im  <= weigh(scaled_re, scaled_weights[3:2]) + weigh(scaled_im, scaled_weights[1:0]) + HALF;
  end

  assign next_odd = total_pos[0];

  // ROUNDING
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    out_pos <= total_pos;
    out_re  <= saturate(total_re >>> 8);
    out_im  <= saturate(total_im >>> 8);
  end

endmodule
