// General twiddle multiplier between groups of the FFT or IFFT.
module twiddle_mult
  import fde_pkg::*;
#(
  parameter int GROUP = 64,         // exponent is (p mod GROUP) times rev3 of the next three bits
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [8:0]          early_pos,   // position at the input, four cycles before the sample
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

  localparam int GROUP_BITS = $clog2(GROUP);
  localparam int EXPONENT_SHIFT = 6 - GROUP_BITS;  // exponent scale 512 / (8 GROUP)
  localparam logic signed [W+12:0] HALF = (W+13)'(1024);
  localparam logic signed [W+12:0] MAXIMUM = (W+13)'((1 << (W - 1)) - 1);
  localparam logic signed [W+12:0] MINIMUM = -(W+13)'(1 << (W - 1));

  function automatic logic signed [W-1:0] saturate(input logic signed [W+12:0] value);
    if (value > MAXIMUM)
      return MAXIMUM[W-1:0];
    if (value < MINIMUM)
      return MINIMUM[W-1:0];
    return value[W-1:0];
  endfunction

  // EXPONENT
  // The coefficient is built over the four cycles before its sample arrives.
  logic [GROUP_BITS-1:0] offset;
  logic [2:0]            digit;
  logic [8:0]            exponent;

  always_ff @(posedge clk) begin
    offset <= early_pos[GROUP_BITS-1:0];
    digit  <= {early_pos[GROUP_BITS], early_pos[GROUP_BITS+1], early_pos[GROUP_BITS+2]};
  end

  always_ff @(posedge clk) begin
    exponent <= (offset * digit) << EXPONENT_SHIFT;
  end

  // TABLE
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] entry_cosine;
  logic signed [11:0] entry_sine;
  logic [1:0]         quarter;

  twiddle_rom u_rom (
    .index  (exponent[6:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    entry_cosine <= table_cosine;
    entry_sine   <= table_sine;
    quarter      <= exponent[8:7];
  end

  // QUARTER TURNS
  // The conjugate negates the sine after the turn.
  logic signed [11:0] turned_cosine;
  logic signed [11:0] turned_sine;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  always_comb begin
    case (quarter)
      2'd1: begin
        turned_cosine = entry_sine;
        turned_sine   = CONJUGATE ? entry_cosine : -entry_cosine;
      end
      2'd2: begin
        turned_cosine = -entry_cosine;
        turned_sine   = CONJUGATE ? entry_sine : -entry_sine;
      end
      2'd3: begin
        turned_cosine = -entry_sine;
        turned_sine   = CONJUGATE ? -entry_cosine : entry_cosine;
      end
      default: begin
        turned_cosine = entry_cosine;
        turned_sine   = CONJUGATE ? -entry_sine : entry_sine;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cosine <= turned_cosine;
    sine   <= turned_sine;
  end

  // PRODUCTS
  // Each coefficient is split into a signed upper part and an unsigned lower part of 6 bits,
  // which shortens the multipliers. The parts are added in the next cycle.
  logic signed [5:0]   cosine_high;
  logic signed [6:0]   cosine_low;
  logic signed [5:0]   sine_high;
  logic signed [6:0]   sine_low;
  logic signed [W+5:0] re_cosine_high;
  logic signed [W+5:0] re_cosine_low;
  logic signed [W+5:0] im_sine_high;
  logic signed [W+5:0] im_sine_low;
  logic signed [W+5:0] re_sine_high;
  logic signed [W+5:0] re_sine_low;
  logic signed [W+5:0] im_cosine_high;
  logic signed [W+5:0] im_cosine_low;
  logic                middle_valid;
  logic [8:0]          middle_pos;

  assign cosine_high = cosine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[11:6];
  assign sine_low = {1'b0, sine[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      middle_valid <= 1'b0;
    else
      middle_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    middle_pos     <= in_pos;
    re_cosine_high <= (W+6)'(in_re) * (W+6)'(cosine_high);
    re_cosine_low  <= (W+6)'(in_re) * (W+6)'(cosine_low);
    im_sine_high   <= (W+6)'(in_im) * (W+6)'(sine_high);
    im_sine_low    <= (W+6)'(in_im) * (W+6)'(sine_low);
    re_sine_high   <= (W+6)'(in_re) * (W+6)'(sine_high);
    re_sine_low    <= (W+6)'(in_re) * (W+6)'(sine_low);
    im_cosine_high <= (W+6)'(in_im) * (W+6)'(cosine_high);
    im_cosine_low  <= (W+6)'(in_im) * (W+6)'(cosine_low);
  end

  // SUM
  logic [8:0]           total_pos;
  logic signed [W+12:0] total_re;
  logic signed [W+12:0] total_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= middle_valid;
  end

  always_ff @(posedge clk) begin
    total_pos <= middle_pos;
    total_re  <= (((W+13)'(re_cosine_high) - (W+13)'(im_sine_high)) <<< 6)
               + (W+13)'(re_cosine_low) - (W+13)'(im_sine_low) + HALF;
    total_im  <= (((W+13)'(re_sine_high) + (W+13)'(im_cosine_high)) <<< 6)
               + (W+13)'(re_sine_low) + (W+13)'(im_cosine_low) + HALF;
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
    out_re  <= saturate(total_re >>> 11);
    out_im  <= saturate(total_im >>> 11);
  end

endmodule
