// 512-point radix-2^3 SDF IFFT, decimation in time, bit-reversed in, natural order out.
module ifft512
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [8:0]          shift_mask,  // bit s-1 halves the output of stage s (delay 2^(s-1))
  input  logic                in_valid,
  input  logic                in_start,    // position 0 of a block in FFT output order
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,
  output logic [8:0]          out_pos,     // time index n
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
  // The +j before stages 2, 5 and 8 falls on second-half samples of those stages with
  // bit h0 set. Those are delayed outputs of stages 1, 4 and 7 (delay h0), whose output
  // position in_pos - h0 has bit 2 h0 inverted when bit h0 of in_pos is clear.
  logic [2*W-1:0]      delay1_in;
  logic [2*W-1:0]      delay1_out;
  logic                stage1_valid;
  logic [8:0]          stage1_pos;
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;

  sdf_stage #(
    .DELAY     (1),
    .CONJUGATE (1'b1)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[0]),
    .rotate    (!entry_pos[0] && !entry_pos[1]),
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

  sdf_delay_reg #(
    .DEPTH (1),
    .WIDTH (2 * W)
  ) u_stage1_delay (
    .clk      (clk),
    .shift    (entry_valid),
    .in_data  (delay1_in),
    .out_data (delay1_out)
  );

  logic [2*W-1:0]      delay2_in;
  logic [2*W-1:0]      delay2_out;
  logic                stage2_valid;
  logic [8:0]          stage2_pos;
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;

  sdf_stage #(
    .DELAY     (2),
    .CONJUGATE (1'b1)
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

  sdf_delay_reg #(
    .DEPTH (2),
    .WIDTH (2 * W)
  ) u_stage2_delay (
    .clk      (clk),
    .shift    (stage1_valid),
    .in_data  (delay2_in),
    .out_data (delay2_out)
  );

  logic                before3_valid;
  logic [8:0]          before3_pos;
  logic signed [W-1:0] before3_re;
  logic signed [W-1:0] before3_im;

  rotate_w8 #(
    .CONJUGATE (1'b1)
  ) u_before3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .power      (stage2_pos[2] ? stage2_pos[1:0] : 2'd0),
    .in_valid   (stage2_valid),
    .in_pos     (stage2_pos),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .next_valid (),
    .next_odd   (),
    .out_valid  (before3_valid),
    .out_pos    (before3_pos),
    .out_re     (before3_re),
    .out_im     (before3_im)
  );

  logic [2*W-1:0]      delay3_in;
  logic [2*W-1:0]      delay3_out;
  logic                stage3_valid;
  logic [8:0]          stage3_pos;
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;

  sdf_stage #(
    .DELAY     (4),
    .CONJUGATE (1'b1)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[2]),
    .rotate    (1'b0),
    .in_valid  (before3_valid),
    .in_pos    (before3_pos),
    .in_re     (before3_re),
    .in_im     (before3_im),
    .delay_out (delay3_out),
    .delay_in  (delay3_in),
    .out_valid (stage3_valid),
    .out_pos   (stage3_pos),
    .out_re    (stage3_re),
    .out_im    (stage3_im)
  );

  sdf_delay_reg #(
    .DEPTH (4),
    .WIDTH (2 * W)
  ) u_stage3_delay (
    .clk      (clk),
    .shift    (before3_valid),
    .in_data  (delay3_in),
    .out_data (delay3_out)
  );

  // GROUP 2
  logic                before4_valid;
  logic [8:0]          before4_pos;
  logic signed [W-1:0] before4_re;
  logic signed [W-1:0] before4_im;

  twiddle_mult #(
    .GROUP     (8),
    .CONJUGATE (1'b1)
  ) u_before4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .early_pos  (stage2_pos - 9'd4),
    .in_valid   (stage3_valid),
    .in_pos     (stage3_pos),
    .in_re      (stage3_re),
    .in_im      (stage3_im),
    .next_valid (),
    .next_odd   (),
    .out_valid  (before4_valid),
    .out_pos    (before4_pos),
    .out_re     (before4_re),
    .out_im     (before4_im)
  );

  logic [2*W-1:0]      delay4_in;
  logic [2*W-1:0]      delay4_out;
  logic                stage4_valid;
  logic [8:0]          stage4_pos;
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;

  sdf_stage #(
    .DELAY     (8),
    .CONJUGATE (1'b1)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[3]),
    .rotate    (!before4_pos[3] && !before4_pos[4]),
    .in_valid  (before4_valid),
    .in_pos    (before4_pos),
    .in_re     (before4_re),
    .in_im     (before4_im),
    .delay_out (delay4_out),
    .delay_in  (delay4_in),
    .out_valid (stage4_valid),
    .out_pos   (stage4_pos),
    .out_re    (stage4_re),
    .out_im    (stage4_im)
  );

  sdf_delay_reg #(
    .DEPTH (8),
    .WIDTH (2 * W)
  ) u_stage4_delay (
    .clk      (clk),
    .shift    (before4_valid),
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
    .CONJUGATE (1'b1)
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

  logic                before6_valid;
  logic [8:0]          before6_pos;
  logic signed [W-1:0] before6_re;
  logic signed [W-1:0] before6_im;

  rotate_w8 #(
    .CONJUGATE (1'b1)
  ) u_before6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .power      (stage5_pos[5] ? stage5_pos[4:3] : 2'd0),
    .in_valid   (stage5_valid),
    .in_pos     (stage5_pos),
    .in_re      (stage5_re),
    .in_im      (stage5_im),
    .next_valid (),
    .next_odd   (),
    .out_valid  (before6_valid),
    .out_pos    (before6_pos),
    .out_re     (before6_re),
    .out_im     (before6_im)
  );

  logic [2*W-1:0]      delay6_in;
  logic [2*W-1:0]      delay6_out;
  logic                stage6_valid;
  logic [8:0]          stage6_pos;
  logic signed [W-1:0] stage6_re;
  logic signed [W-1:0] stage6_im;

  sdf_stage #(
    .DELAY     (32),
    .CONJUGATE (1'b1)
  ) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[5]),
    .rotate    (1'b0),
    .in_valid  (before6_valid),
    .in_pos    (before6_pos),
    .in_re     (before6_re),
    .in_im     (before6_im),
    .delay_out (delay6_out),
    .delay_in  (delay6_in),
    .out_valid (stage6_valid),
    .out_pos   (stage6_pos),
    .out_re    (stage6_re),
    .out_im    (stage6_im)
  );

  sdf_delay_reg #(
    .DEPTH (32),
    .WIDTH (2 * W)
  ) u_stage6_delay (
    .clk      (clk),
    .shift    (before6_valid),
    .in_data  (delay6_in),
    .out_data (delay6_out)
  );

  // GROUP 3
  logic                before7_valid;
  logic [8:0]          before7_pos;
  logic signed [W-1:0] before7_re;
  logic signed [W-1:0] before7_im;
  logic                before7_next_valid;
  logic                before7_next_odd;

  twiddle_mult #(
    .GROUP     (64),
    .CONJUGATE (1'b1)
  ) u_before7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .early_pos  (stage5_pos - 9'd32),
    .in_valid   (stage6_valid),
    .in_pos     (stage6_pos),
    .in_re      (stage6_re),
    .in_im      (stage6_im),
    .next_valid (before7_next_valid),
    .next_odd   (before7_next_odd),
    .out_valid  (before7_valid),
    .out_pos    (before7_pos),
    .out_re     (before7_re),
    .out_im     (before7_im)
  );

  logic [2*W-1:0]      delay7_in;
  logic [2*W-1:0]      delay7_out;
  logic                stage7_valid;
  logic [8:0]          stage7_pos;
  logic signed [W-1:0] stage7_re;
  logic signed [W-1:0] stage7_im;

  sdf_stage #(
    .DELAY     (64),
    .CONJUGATE (1'b1)
  ) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[6]),
    .rotate    (!before7_pos[6] && !before7_pos[7]),
    .in_valid  (before7_valid),
    .in_pos    (before7_pos),
    .in_re     (before7_re),
    .in_im     (before7_im),
    .delay_out (delay7_out),
    .delay_in  (delay7_in),
    .out_valid (stage7_valid),
    .out_pos   (stage7_pos),
    .out_re    (stage7_re),
    .out_im    (stage7_im)
  );

  sdf_delay_ram #(
    .DEPTH (64),
    .WIDTH (2 * W)
  ) u_stage7_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ahead (before7_next_valid && !before7_next_odd),
    .shift      (before7_valid),
    .odd        (before7_pos[0]),
    .in_data    (delay7_in),
    .out_data   (delay7_out)
  );

  logic [2*W-1:0]      delay8_in;
  logic [2*W-1:0]      delay8_out;
  logic                stage8_valid;
  logic [8:0]          stage8_pos;
  logic signed [W-1:0] stage8_re;
  logic signed [W-1:0] stage8_im;

  sdf_stage #(
    .DELAY     (128),
    .CONJUGATE (1'b1)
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

  sdf_delay_ram #(
    .DEPTH (128),
    .WIDTH (2 * W)
  ) u_stage8_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ahead (before7_valid && !before7_pos[0]),
    .shift      (stage7_valid),
    .odd        (stage7_pos[0]),
    .in_data    (delay8_in),
    .out_data   (delay8_out)
  );

  logic                before9_valid;
  logic [8:0]          before9_pos;
  logic signed [W-1:0] before9_re;
  logic signed [W-1:0] before9_im;
  logic                before9_next_valid;
  logic                before9_next_odd;

  rotate_w8 #(
    .CONJUGATE (1'b1)
  ) u_before9 (
    .clk        (clk),
    .rst_n      (rst_n),
    .power      (stage8_pos[8] ? stage8_pos[7:6] : 2'd0),
    .in_valid   (stage8_valid),
    .in_pos     (stage8_pos),
    .in_re      (stage8_re),
    .in_im      (stage8_im),
    .next_valid (before9_next_valid),
    .next_odd   (before9_next_odd),
    .out_valid  (before9_valid),
    .out_pos    (before9_pos),
    .out_re     (before9_re),
    .out_im     (before9_im)
  );

  logic [2*W-1:0]      delay9_in;
  logic [2*W-1:0]      delay9_out;
  logic                stage9_valid;
  logic [8:0]          stage9_pos;
  logic signed [W-1:0] stage9_re;
  logic signed [W-1:0] stage9_im;

  sdf_stage #(
    .DELAY     (256),
    .CONJUGATE (1'b1)
  ) u_stage9 (
    .clk       (clk),
    .rst_n     (rst_n),
    .halve     (shift_mask[8]),
    .rotate    (1'b0),
    .in_valid  (before9_valid),
    .in_pos    (before9_pos),
    .in_re     (before9_re),
    .in_im     (before9_im),
    .delay_out (delay9_out),
    .delay_in  (delay9_in),
    .out_valid (stage9_valid),
    .out_pos   (stage9_pos),
    .out_re    (stage9_re),
    .out_im    (stage9_im)
  );

  sdf_delay_ram #(
    .DEPTH (256),
    .WIDTH (2 * W)
  ) u_stage9_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_ahead (before9_next_valid && !before9_next_odd),
    .shift      (before9_valid),
    .odd        (before9_pos[0]),
    .in_data    (delay9_in),
    .out_data   (delay9_out)
  );

  // OUTPUT
  // The first output at position 0 is sample 0 of block 0. Every earlier output was built
  // from delay memory that block 0 had not yet written, so it is not flagged valid.
  // Latency: 25 cycles from an input sample to the output it completes, on top of the
  // 511 samples of the delay lines.
  logic primed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (before9_valid && before9_pos == 9'd256)  // leaves stage 9 as position 0
      primed <= 1'b1;
  end

  assign out_valid = stage9_valid && primed;
  assign out_pos = stage9_pos;
  assign out_re = stage9_re;
  assign out_im = stage9_im;

endmodule
