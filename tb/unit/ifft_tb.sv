// Unit bench of the IFFT.
module ifft_tb;

  sdf_bench #(
    .INVERSE (1'b1)
  ) u_bench ();

endmodule
