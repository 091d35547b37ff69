// Flop delay line of an SDF stage, advanced by valid samples.
module sdf_delay_reg #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             shift,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    if (shift) begin
      line[0] <= in_data;
      for (int index = 1; index < DEPTH; index++)
        line[index] <= line[index - 1];
    end
  end

  assign out_data = line[DEPTH - 1];

endmodule
