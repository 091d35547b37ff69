// Simulation model of the single-port SRAM fakeram_256x64.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input  [7:0]      addr_in,
  input  [63:0]     wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  integer index;

  // MEMORY STARTS UNKNOWN
  initial begin
    for (index = 0; index < 256; index = index + 1)
      mem[index] = {64{1'bx}};
  end

  // ACCESS
  // Write cycles and idle cycles both leave the output unknown.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
