// Simulation model of the two-port register file fakeregfile_128x64.
module fakeregfile_128x64 (
  input              rclk,
  input              ren_in,
  input  [6:0]       raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input  [6:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in
);

  reg [63:0] mem [0:127];

  integer index;

  // MEMORY STARTS UNKNOWN
  initial begin
    for (index = 0; index < 128; index = index + 1)
      mem[index] = {64{1'bx}};
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // READ PORT
  // A read of the address written on the same edge returns X, as does a cycle without a read.
  always @(posedge rclk) begin
    if (ren_in && wen_in && (raddr_in == waddr_in))
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
