// Two products and a constant summed in carry-save form by radix-4 Booth rows and a 3:2 compressor tree.
module product_sum_tree #(
  parameter int          SAMPLE_WIDTH = 10,
  parameter int          FACTOR_WIDTH = 11,
  parameter bit          FACTOR_SIGNED = 1'b0,    // two's complement factor, else sign and magnitude
  parameter int          SUM_WIDTH    = 23,
  parameter bit          SUBTRACT     = 1'b0,     // second product is subtracted
  parameter logic [63:0] ADDEND       = 64'd0     // rounding constant
) (
  input  logic signed [SAMPLE_WIDTH-1:0] sample_a,
  input  logic                           factor_a_negative,
  input  logic [FACTOR_WIDTH-1:0]        factor_a,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_b,
  input  logic                           factor_b_negative,
  input  logic [FACTOR_WIDTH-1:0]        factor_b,
  output logic [SUM_WIDTH-1:0]           sum,
  output logic [SUM_WIDTH-1:0]           carry
);

  // sum + carry = sample_a * factor_a +- sample_b * factor_b + ADDEND, modulo 2^SUM_WIDTH.
  // A sign-and-magnitude factor only flips the digit signs, so its sign adds no
  // delay to the rows.

  localparam int DIGITS = (SAMPLE_WIDTH + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 3;

  function automatic int next_rows(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = next_rows(count);
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // BOOTH DIGITS
  // Each sample is sign-extended to an even width with a zero below its LSB.
  logic [2*DIGITS:0] extended_a;
  logic [2*DIGITS:0] extended_b;

  assign extended_a = {{(2 * DIGITS - SAMPLE_WIDTH){sample_a[SAMPLE_WIDTH-1]}}, sample_a, 1'b0};
  assign extended_b = {{(2 * DIGITS - SAMPLE_WIDTH){sample_b[SAMPLE_WIDTH-1]}}, sample_b, 1'b0};

  logic [DIGITS-1:0] negative_a;
  logic [DIGITS-1:0] one_a;
  logic [DIGITS-1:0] two_a;
  logic [DIGITS-1:0] negative_b;
  logic [DIGITS-1:0] one_b;
  logic [DIGITS-1:0] two_b;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits_a;
    logic [2:0] bits_b;

    assign bits_a = extended_a[2*digit+2:2*digit];
    assign bits_b = extended_b[2*digit+2:2*digit];

    assign one_a[digit] = bits_a[1] ^ bits_a[0];
    assign two_a[digit] = (bits_a == 3'b100) || (bits_a == 3'b011);
    assign negative_a[digit] = bits_a[2] ^ (factor_a_negative && !FACTOR_SIGNED);

    assign one_b[digit] = bits_b[1] ^ bits_b[0];
    assign two_b[digit] = (bits_b == 3'b100) || (bits_b == 3'b011);
    assign negative_b[digit] = bits_b[2] ^ (factor_b_negative && !FACTOR_SIGNED) ^ SUBTRACT;
  end

  // A multiple is sign-extended for a two's complement factor.
  function automatic logic [SUM_WIDTH-1:0] widen(input logic [FACTOR_WIDTH:0] multiple);
    return {{(SUM_WIDTH - FACTOR_WIDTH - 1){FACTOR_SIGNED && multiple[FACTOR_WIDTH]}}, multiple};
  endfunction

  // PARTIAL PRODUCT ROWS
  // A negative row is the inverted multiple, and its +1 sits in a correction row.
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows;
  logic [SUM_WIDTH-1:0]           correction_a;
  logic [SUM_WIDTH-1:0]           correction_b;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [FACTOR_WIDTH:0] multiple_a;
    logic [FACTOR_WIDTH:0] multiple_b;
    logic                  extend_a;
    logic                  extend_b;

    assign multiple_a = two_a[digit] ? {factor_a, 1'b0} : (one_a[digit] ? {extend_a, factor_a} : '0);
    assign multiple_b = two_b[digit] ? {factor_b, 1'b0} : (one_b[digit] ? {extend_b, factor_b} : '0);
    assign extend_a = FACTOR_SIGNED && factor_a[FACTOR_WIDTH-1];
    assign extend_b = FACTOR_SIGNED && factor_b[FACTOR_WIDTH-1];

    assign rows[2*digit] = (widen(multiple_a) ^ {SUM_WIDTH{negative_a[digit]}}) << (2 * digit);
    assign rows[2*digit+1] = (widen(multiple_b) ^ {SUM_WIDTH{negative_b[digit]}}) << (2 * digit);
    assign correction_a[2*digit] = negative_a[digit];
    assign correction_b[2*digit] = negative_b[digit];
    if (digit < DIGITS - 1) begin : g_gap
      assign correction_a[2*digit+1] = 1'b0;
      assign correction_b[2*digit+1] = 1'b0;
    end
  end

  assign correction_a[SUM_WIDTH-1:2*DIGITS-1] = '0;
  assign correction_b[SUM_WIDTH-1:2*DIGITS-1] = '0;
  assign rows[2*DIGITS] = correction_a;
  assign rows[2*DIGITS+1] = correction_b;
  assign rows[2*DIGITS+2] = ADDEND[SUM_WIDTH-1:0];

  // COMPRESSOR TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][SUM_WIDTH-1:0] node;

    if (level == 0) begin : g_leaf
      assign node = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;

        assign a = g_level[level-1].node[3*group];
        assign b = g_level[level-1].node[3*group+1];
        assign c = g_level[level-1].node[3*group+2];
        assign node[2*group] = a ^ b ^ c;
        assign node[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign node[2*GROUPS+rest] = g_level[level-1].node[3*GROUPS+rest];
      end
    end
  end

  assign sum = g_level[LEVELS].node[0];
  assign carry = g_level[LEVELS].node[1];

endmodule
