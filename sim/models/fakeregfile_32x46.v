// Simulation model of the two-port register file fakeregfile_32x46.
module fakeregfile_32x46 (
  input              rclk,
  input              ren_in,
  input  [4:0]       raddr_in,
  output reg [45:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input  [4:0]       waddr_in,
  input  [45:0]      wdata_in,
  input  [45:0]      wmask_in
);

  reg [45:0] mem [0:31];

  integer index;

  // MEMORY STARTS UNKNOWN
  initial begin
    for (index = 0; index < 32; index = index + 1)
      mem[index] = {46{1'bx}};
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
      rdata_out <= {46{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
