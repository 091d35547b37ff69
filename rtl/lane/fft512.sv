// 512-point radix-2^3 SDF FFT, decimation in frequency, natural order in, bit-reversed out.
module fft512
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [8:0]          shift_mask,  // bit s-1 halves the output of stage s
  input  logic                in_valid,
  input  logic                in_start,    // position 0 of a block
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic [8:0]          out_pos,     // output position t holds bin rev9(t)
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // INPUT REGISTER
  // Samples ahead of the first block start are dropped, so that every stage sees its first
  // sample at a fixed place in its window and all delay lines fill in step.
  logic                running;
  logic                accept;
  logic [8:0]          count;
  logic [8:0]          accept_pos;
  logic                entry_valid;
  logic [8:0]          entry_pos;
  logic signed [W-1:0] entry_re;
  logic signed [W-1:0] entry_im;

  assign accept = in_valid && (in_start || running);
  assign accept_pos = in_start ? 9'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      count       <= 9'd0;
      entry_valid <= 1'b0;
    end else begin
      if (in_valid && in_start)
        running <= 1'b1;
      if (accept)
        count <= accept_pos + 9'd1;
      entry_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    entry_pos   <= accept_pos;
    entry_re    <= in_re;
    entry_im    <= in_im;
  end

  // GROUP 1
  // The -j after stages 1, 4 and 7 falls on positions t with bits M/2 and M/4 set. Those
  // are delayed outputs of first-half inputs, whose bit M/4 carries over to t.
  logic [2*W-1:0]      delay1_in;
  logic [2*W-1:0]      delay1_out;
  logic                stage1_valid;
  logic [8:0]          stage1_pos;
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;

  sdf_stage #(
    .DELAY     (256),
    .CONJUGATE (1'b0)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[0]),
    .rotate    (!entry_pos[8] && entry_pos[7]),
    .in_valid  (entry_valid),
    .in_pos    (entry_pos),
    .in_re     (entry_re),
    .in_im     (entry_im),
    .delay_out (delay1_out),
    .delay_in  (delay1_in),
    .out_valid (stage1_valid),
    .out_pos   (stage1_pos),
    .out_re    (stage1_re),
    .out_im    (stage1_im)
  );

  sdf_delay_ram #(
    .DEPTH (256),
    .WIDTH (2 * W)
  ) u_stage1_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ahead (accept && !accept_pos[0]),
    .shift      (entry_valid),
    .odd        (entry_pos[0]),
    .in_data    (delay1_in),
    .out_data   (delay1_out)
  );

  logic [2*W-1:0]      delay2_in;
  logic [2*W-1:0]      delay2_out;
  logic                stage2_valid;
  logic [8:0]          stage2_pos;
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;

  sdf_stage #(
    .DELAY     (128),
    .CONJUGATE (1'b0)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[1]),
    .rotate    (1'b0),
    .in_valid  (stage1_valid),
    .in_pos    (stage1_pos),
    .in_re     (stage1_re),
    .in_im     (stage1_im),
    .delay_out (delay2_out),
    .delay_in  (delay2_in),
    .out_valid (stage2_valid),
    .out_pos   (stage2_pos),
    .out_re    (stage2_re),
    .out_im    (stage2_im)
  );

  sdf_delay_ram #(
    .DEPTH (128),
    .WIDTH (2 * W)
  ) u_stage2_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ahead (entry_valid && !entry_pos[0]),
    .shift      (stage1_valid),
    .odd        (stage1_pos[0]),
    .in_data    (delay2_in),
    .out_data   (delay2_out)
  );

  logic                after2_valid;
  logic [8:0]          after2_pos;
  logic signed [W-1:0] after2_re;
  logic signed [W-1:0] after2_im;
  logic                after2_next_valid;
  logic                after2_next_odd;

  rotate_w8 #(
    .CONJUGATE (1'b0)
  ) u_after2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .power      (stage2_pos[6] ? {stage2_pos[7], stage2_pos[8]} : 2'd0),
    .in_valid   (stage2_valid),
    .in_pos     (stage2_pos),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .next_valid (after2_next_valid),
    .next_odd   (after2_next_odd),
    .out_valid  (after2_valid),
    .out_pos    (after2_pos),
    .out_re     (after2_re),
    .out_im     (after2_im)
  );

  logic [2*W-1:0]      delay3_in;
  logic [2*W-1:0]      delay3_out;
  logic                stage3_valid;
  logic [8:0]          stage3_pos;
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;

  sdf_stage #(
    .DELAY     (64),
    .CONJUGATE (1'b0)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[2]),
    .rotate    (1'b0),
    .in_valid  (after2_valid),
    .in_pos    (after2_pos),
    .in_re     (after2_re),
    .in_im     (after2_im),
    .delay_out (delay3_out),
    .delay_in  (delay3_in),
    .out_valid (stage3_valid),
    .out_pos   (stage3_pos),
    .out_re    (stage3_re),
    .out_im    (stage3_im)
  );

  sdf_delay_ram #(
    .DEPTH (64),
    .WIDTH (2 * W)
  ) u_stage3_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ahead (after2_next_valid && !after2_next_odd),
    .shift      (after2_valid),
    .odd        (after2_pos[0]),
    .in_data    (delay3_in),
    .out_data   (delay3_out)
  );

  logic                after3_valid;
  logic [8:0]          after3_pos;
  logic signed [W-1:0] after3_re;
  logic signed [W-1:0] after3_im;

  twiddle_mult #(
    .GROUP     (64),
    .CONJUGATE (1'b0)
  ) u_after3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .early_pos  (stage2_pos - 9'd64),
    .in_valid   (stage3_valid),
    .in_pos     (stage3_pos),
    .in_re      (stage3_re),
    .in_im      (stage3_im),
    .next_valid (),
    .next_odd   (),
    .out_valid  (after3_valid),
    .out_pos    (after3_pos),
    .out_re     (after3_re),
    .out_im     (after3_im)
  );

  // GROUP 2
  logic [2*W-1:0]      delay4_in;
  logic [2*W-1:0]      delay4_out;
  logic                stage4_valid;
  logic [8:0]          stage4_pos;
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;

  sdf_stage #(
    .DELAY     (32),
    .CONJUGATE (1'b0)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[3]),
    .rotate    (!after3_pos[5] && after3_pos[4]),
    .in_valid  (after3_valid),
    .in_pos    (after3_pos),
    .in_re     (after3_re),
    .in_im     (after3_im),
    .delay_out (delay4_out),
    .delay_in  (delay4_in),
    .out_valid (stage4_valid),
    .out_pos   (stage4_pos),
    .out_re    (stage4_re),
    .out_im    (stage4_im)
  );

  sdf_delay_reg #(
    .DEPTH (32),
    .WIDTH (2 * W)
  ) u_stage4_delay (
    .clk      (clk),
    .shift    (after3_valid),
    .in_data  (delay4_in),
    .out_data (delay4_out)
  );

  logic [2*W-1:0]      delay5_in;
  logic [2*W-1:0]      delay5_out;
  logic                stage5_valid;
  logic [8:0]          stage5_pos;
  logic signed [W-1:0] stage5_re;
  logic signed [W-1:0] stage5_im;

  sdf_stage #(
    .DELAY     (16),
    .CONJUGATE (1'b0)
  ) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[4]),
    .rotate    (1'b0),
    .in_valid  (stage4_valid),
    .in_pos    (stage4_pos),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .delay_out (delay5_out),
    .delay_in  (delay5_in),
    .out_valid (stage5_valid),
    .out_pos   (stage5_pos),
    .out_re    (stage5_re),
    .out_im    (stage5_im)
  );

  sdf_delay_reg #(
    .DEPTH (16),
    .WIDTH (2 * W)
  ) u_stage5_delay (
    .clk      (clk),
    .shift    (stage4_valid),
    .in_data  (delay5_in),
    .out_data (delay5_out)
  );

  logic                after5_valid;
  logic [8:0]          after5_pos;
  logic signed [W-1:0] after5_re;
  logic signed [W-1:0] after5_im;

  rotate_w8 #(
    .CONJUGATE (1'b0)
  ) u_after5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .power      (stage5_pos[3] ? {stage5_pos[4], stage5_pos[5]} : 2'd0),
    .in_valid   (stage5_valid),
    .in_pos     (stage5_pos),
    .in_re      (stage5_re),
    .in_im      (stage5_im),
    .next_valid (),
    .next_odd   (),
    .out_valid  (after5_valid),
    .out_pos    (after5_pos),
    .out_re     (after5_re),
    .out_im     (after5_im)
  );

  logic [2*W-1:0]      delay6_in;
  logic [2*W-1:0]      delay6_out;
  logic                stage6_valid;
  logic [8:0]          stage6_pos;
  logic signed [W-1:0] stage6_re;
  logic signed [W-1:0] stage6_im;

  sdf_stage #(
    .DELAY     (8),
    .CONJUGATE (1'b0)
  ) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[5]),
    .rotate    (1'b0),
    .in_valid  (after5_valid),
    .in_pos    (after5_pos),
    .in_re     (after5_re),
    .in_im     (after5_im),
    .delay_out (delay6_out),
    .delay_in  (delay6_in),
    .out_valid (stage6_valid),
    .out_pos   (stage6_pos),
    .out_re    (stage6_re),
    .out_im    (stage6_im)
  );

  sdf_delay_reg #(
    .DEPTH (8),
    .WIDTH (2 * W)
  ) u_stage6_delay (
    .clk      (clk),
    .shift    (after5_valid),
    .in_data  (delay6_in),
    .out_data (delay6_out)
  );

  logic                after6_valid;
  logic [8:0]          after6_pos;
  logic signed [W-1:0] after6_re;
  logic signed [W-1:0] after6_im;

  twiddle_mult #(
    .GROUP     (8),
    .CONJUGATE (1'b0)
  ) u_after6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .early_pos  (stage5_pos - 9'd8),
    .in_valid   (stage6_valid),
    .in_pos     (stage6_pos),
    .in_re      (stage6_re),
    .in_im      (stage6_im),
    .next_valid (),
    .next_odd   (),
    .out_valid  (after6_valid),
    .out_pos    (after6_pos),
    .out_re     (after6_re),
    .out_im     (after6_im)
  );

  // GROUP 3
  logic [2*W-1:0]      delay7_in;
  logic [2*W-1:0]      delay7_out;
  logic                stage7_valid;
  logic [8:0]          stage7_pos;
  logic signed [W-1:0] stage7_re;
  logic signed [W-1:0] stage7_im;

  sdf_stage #(
    .DELAY     (4),
    .CONJUGATE (1'b0)
  ) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[6]),
    .rotate    (!after6_pos[2] && after6_pos[1]),
    .in_valid  (after6_valid),
    .in_pos    (after6_pos),
    .in_re     (after6_re),
    .in_im     (after6_im),
    .delay_out (delay7_out),
    .delay_in  (delay7_in),
    .out_valid (stage7_valid),
    .out_pos   (stage7_pos),
    .out_re    (stage7_re),
    .out_im    (stage7_im)
  );

  sdf_delay_reg #(
    .DEPTH (4),
    .WIDTH (2 * W)
  ) u_stage7_delay (
    .clk      (clk),
    .shift    (after6_valid),
    .in_data  (delay7_in),
    .out_data (delay7_out)
  );

  logic [2*W-1:0]      delay8_in;
  logic [2*W-1:0]      delay8_out;
  logic                stage8_valid;
  logic [8:0]          stage8_pos;
  logic signed [W-1:0] stage8_re;
  logic signed [W-1:0] stage8_im;

  sdf_stage #(
    .DELAY     (2),
    .CONJUGATE (1'b0)
  ) u_stage8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[7]),
    .rotate    (1'b0),
    .in_valid  (stage7_valid),
    .in_pos    (stage7_pos),
    .in_re     (stage7_re),
    .in_im     (stage7_im),
    .delay_out (delay8_out),
    .delay_in  (delay8_in),
    .out_valid (stage8_valid),
    .out_pos   (stage8_pos),
    .out_re    (stage8_re),
    .out_im    (stage8_im)
  );

  sdf_delay_reg #(
    .DEPTH (2),
    .WIDTH (2 * W)
  ) u_stage8_delay (
    .clk      (clk),
    .shift    (stage7_valid),
    .in_data  (delay8_in),
    .out_data (delay8_out)
  );

  logic                after8_valid;
  logic [8:0]          after8_pos;
  logic signed [W-1:0] after8_re;
  logic signed [W-1:0] after8_im;

  rotate_w8 #(
    .CONJUGATE (1'b0)
  ) u_after8 (
    .clk        (clk),
    .rst_n      (rst_n),
    .power      (stage8_pos[0] ? {stage8_pos[1], stage8_pos[2]} : 2'd0),
    .in_valid   (stage8_valid),
    .in_pos     (stage8_pos),
    .in_re      (stage8_re),
    .in_im      (stage8_im),
    .next_valid (),
    .next_odd   (),
    .out_valid  (after8_valid),
    .out_pos    (after8_pos),
    .out_re     (after8_re),
    .out_im     (after8_im)
  );

  logic [2*W-1:0]      delay9_in;
  logic [2*W-1:0]      delay9_out;
  logic                stage9_valid;
  logic [8:0]          stage9_pos;
  logic signed [W-1:0] stage9_re;
  logic signed [W-1:0] stage9_im;

  sdf_stage #(
    .DELAY     (1),
    .CONJUGATE (1'b0)
  ) u_stage9 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[8]),
    .rotate    (1'b0),
    .in_valid  (after8_valid),
    .in_pos    (after8_pos),
    .in_re     (after8_re),
    .in_im     (after8_im),
    .delay_out (delay9_out),
    .delay_in  (delay9_in),
    .out_valid (stage9_valid),
    .out_pos   (stage9_pos),
    .out_re    (stage9_re),
    .out_im    (stage9_im)
  );

  sdf_delay_reg #(
    .DEPTH (1),
    .WIDTH (2 * W)
  ) u_stage9_delay (
    .clk      (clk),
    .shift    (after8_valid),
    .in_data  (delay9_in),
    .out_data (delay9_out)
  );

  // OUTPUT
  // The first output at position 0 is bin 0 of block 0. Every earlier output was built
  // from delay memory that block 0 had not yet written, so it is not flagged valid.
  // Latency: 25 cycles from an input sample to the output it completes, on top of the
  // 511 samples of the delay lines.
  logic primed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (after8_valid && after8_pos == 9'd1)  // leaves stage 9 as position 0
      primed <= 1'b1;
  end

  assign out_valid = stage9_valid && primed;
  assign out_pos = stage9_pos;
  assign out_re = stage9_re;
  assign out_im = stage9_im;

endmodule
