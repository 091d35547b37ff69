// One register stage on each scan input and scan output of a lane, between the west-edge pins and the lane.
module scan_pipe #(
  parameter int CHAINS = 6
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] port_in,   // from scan_in
  output logic [CHAINS-1:0] lane_in,
  input  logic [CHAINS-1:0] lane_out,
  output logic [CHAINS-1:0] port_out   // to scan_out
);

  // The stages carry scan data only, so they have no reset.
  always_ff @(posedge clk) begin
    lane_in <= port_in;
  end

  always_ff @(posedge clk) begin
    port_out <= lane_out;
  end

endmodule
