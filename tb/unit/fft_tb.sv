// Unit bench of the FFT.
module fft_tb;

  sdf_bench #(
    .INVERSE (1'b0)
  ) u_bench ();

endmodule
