// Chip reset synchronizer for the core clock and the first register of the reset pipeline.
module reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic synced_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (synced_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= synced_n;
  end

endmodule
