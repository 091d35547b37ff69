// Pairs the captured block's FFT outputs into CE store words.
module ce_capture
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                take,            // sample of the block being captured
  input  logic [8:0]          in_pos,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic signed [W-1:0] odd_re,          // input sample one cycle later
  input  logic signed [W-1:0] odd_im,
  output logic                ce_valid,
  output logic [7:0]          ce_addr,
  output logic [4*W-1:0]      ce_data,
  output logic                ce_done
);

  // The odd position of a word comes from the weighting's input register, which
  // holds it in the cycle that ce_valid is high.
  logic signed [W-1:0] even_re;
  logic signed [W-1:0] even_im;

  always_ff @(posedge clk) begin
    if (take && !in_pos[0]) begin
      even_re <= in_re;
      even_im <= in_im;
    end
  end

  always_ff @(posedge clk) begin
    ce_addr <= in_pos[8:1];
  end

  // A flush stops take, but the done pulse of a finished capture still follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_valid <= 1'b0;
      ce_done <= 1'b0;
    end else begin
      ce_valid <= take && in_pos[0];
      ce_done <= ce_valid && ce_addr == 8'd255;
    end
  end

  assign ce_data = {odd_im, odd_re, even_im, even_re};

endmodule
