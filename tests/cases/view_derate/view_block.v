module view_block (
  input        clk,
  input  [1:0] din,
  input        en,
  output       dout,
  output       flag
);

  wire clk_leaf;
  wire gated;
  wire d0;
  wire d1;
  wire q0n;
  wire q1n;

  BUFx4_ASAP7_75t_R u_clk_buf (.A(clk), .Y(clk_leaf));
  NAND2xp5_ASAP7_75t_R u_nand (.A(din[0]), .B(en), .Y(gated));
  INVx1_ASAP7_75t_R u_inv (.A(gated), .Y(d0));
  BUFx2_ASAP7_75t_R u_in_buf (.A(din[1]), .Y(d1));
  DFFHQNx1_ASAP7_75t_R u_reg0 (.CLK(clk_leaf), .D(d0), .QN(q0n));
  DFFHQNx1_ASAP7_75t_R u_reg1 (.CLK(clk_leaf), .D(d1), .QN(q1n));
  INVx2_ASAP7_75t_R u_out_inv (.A(q0n), .Y(dout));
  BUFx2_ASAP7_75t_R u_out_buf (.A(q1n), .Y(flag));

endmodule
