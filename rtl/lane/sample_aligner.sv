// Block aligner that starts on a start mark and numbers samples within blocks.
module sample_aligner
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [15:0]         in_sample,
  input  logic                in_mark,
  output logic                out_valid,
  output logic                out_start,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  logic       running;
  logic [8:0] position;
  logic       take;

  assign take = in_valid && (running || in_mark);

  // BLOCK POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= take;
      out_start <= take && (position == 9'd0);
      if (take) begin
        running <= 1'b1;
        position <= position + 9'd1;
      end
    end
  end

  // SAMPLE SCALING
  always_ff @(posedge clk) begin
    if (take) begin
      out_re <= {in_sample[15:8], {(W - 8){1'b0}}};
      out_im <= {in_sample[7:0], {(W - 8){1'b0}}};
    end
  end

endmodule
