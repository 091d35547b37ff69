// Reciprocal of the weight denominator by normalization, seed table and one Newton step.
module reciprocal (
  input  logic        clk,
  input  logic [23:0] den,
  output logic [15:0] r1,
  output logic [4:0]  lz,
  output logic        zero
);

  // Both products are formed modulo 2^32 as two carry-save rows, and each is added
  // up in the stage after its rows.
  localparam int WIDTH = 32;
  localparam int ROWS = 10;

  // LEADING ZEROS
  logic [4:0]  count;
  logic [23:0] den_q;
  logic [4:0]  lz_normal;
  logic        zero_normal;

  always_comb begin
    count = 5'd0;
    for (int i = 0; i < 24; i++)
      if (den[i])
        count = 5'(23 - i);
  end

  always_ff @(posedge clk) begin
    den_q <= den;
    lz_normal <= count;
    zero_normal <= (den == 24'd0);
  end

  // NORMALIZATION
  logic [23:0] m_seed;
  logic [4:0]  lz_seed;
  logic        zero_seed;

  always_ff @(posedge clk) begin
    m_seed <= den_q << lz_normal;
    lz_seed <= lz_normal;
    zero_seed <= zero_normal;
  end

  // SEED
  // r0 is recoded here into radix-4 Booth digits, so that m * r0 takes nine rows.
  logic [15:0] seed;
  logic [18:0] seed_bits;
  logic [23:0] m_product;
  logic [15:0] r0_product;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [4:0]  lz_product;
  logic        zero_product;

  seed_rom u_seed_rom (
    .index (m_seed[22:16]),
    .seed  (seed)
  );

  assign seed_bits = {2'b00, seed, 1'b0};

  always_ff @(posedge clk) begin
    m_product <= m_seed;
    r0_product <= seed;
    for (int k = 0; k < 9; k++) begin
      digit_one[k] <= seed_bits[2 * k + 1] ^ seed_bits[2 * k];
      digit_two[k] <= (seed_bits[2 * k + 2] != seed_bits[2 * k + 1]) && (seed_bits[2 * k + 1] == seed_bits[2 * k]);
    end
    lz_product <= lz_seed;
    zero_product <= zero_seed;
  end

  // m * r0 ROWS
  // t1 = (m * r0) >> 23 always lies within 255 of 2^16, so product bits 31:23 give the
  // signed offset delta = t1 - 2^16, and the product is only needed modulo 2^32. A
  // negative digit's row is formed as ~x + 1, and the +1 goes into the next row, below
  // that row's first bit.
  logic [8:0]                 digit_negative;
  logic [ROWS-1:0][WIDTH-1:0] seed_rows;
  logic [1:0][WIDTH-1:0]      seed_pair;
  logic [15:0]                r0_sum;
  logic [4:0]                 lz_sum;
  logic                       zero_sum;

  assign digit_negative = {1'b0, r0_product[15], r0_product[13], r0_product[11], r0_product[9],
                           r0_product[7], r0_product[5], r0_product[3], r0_product[1]};

  always_comb begin
    logic [24:0] magnitude;
    seed_rows = '0;
    for (int k = 0; k < 9; k++) begin
      magnitude = (digit_one[k] ? 25'(m_product) : '0) | (digit_two[k] ? 25'(m_product) << 1 : '0);
      seed_rows[k] = (digit_negative[k] ? ~WIDTH'(magnitude) : WIDTH'(magnitude)) << (2 * k);
    end
    for (int k = 0; k < 8; k++)
      seed_rows[k + 1] = seed_rows[k + 1] | (WIDTH'(digit_negative[k]) << (2 * k));
  end

  always_ff @(posedge clk) begin
    seed_pair <= compress(seed_rows, 9);
    r0_sum <= r0_product;
    lz_sum <= lz_product;
    zero_sum <= zero_product;
  end

  // NEWTON ERROR
  logic [8:0]  delta;
  logic [15:0] r0_error;
  logic [4:0]  lz_error;
  logic        zero_error;

  always_ff @(posedge clk) begin
    delta <= 9'((seed_pair[0] + seed_pair[1]) >> 23);
    r0_error <= r0_sum;
    lz_error <= lz_sum;
    zero_error <= zero_sum;
  end

  // r0 * e1 ROWS
  // e1 = 2^17 - t1 = 2^16 - delta = 2^16 + 1 + ~delta, with ~delta read as a signed 9-bit
  // number, so r0 * e1 = {r0, r0} + r0 * ~delta. The row of the sign bit is formed as
  // ~x + 1, and the +1 goes into bit 0 of the row for bit 1, which is free.
  logic [8:0]                 inverse;
  logic [ROWS-1:0][WIDTH-1:0] newton_rows;
  logic [1:0][WIDTH-1:0]      newton_pair;
  logic [4:0]                 lz_newton;
  logic                       zero_newton;

  assign inverse = ~delta;

  always_comb begin
    newton_rows = '0;
    newton_rows[0] = {r0_error, r0_error};
    for (int j = 0; j < 8; j++)
      newton_rows[j + 1] = inverse[j] ? (WIDTH'(r0_error) << j) : '0;
    newton_rows[9] = inverse[8] ? ~(WIDTH'(r0_error) << 8) : '0;
    newton_rows[2][0] = inverse[8];
  end

  always_ff @(posedge clk) begin
    newton_pair <= compress(newton_rows, 10);
    lz_newton <= lz_error;
    zero_newton <= zero_error;
  end

  // NEWTON STEP
  always_ff @(posedge clk) begin
    r1 <= 16'((newton_pair[0] + newton_pair[1]) >> 16);
    lz <= lz_newton;
    zero <= zero_newton;
  end

  // Reduces the first used rows to two with rows of full adders, three rows into two
  // per group, until two are left.
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows, input int used);
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         remaining;
    int                         kept;
    work = rows;
    remaining = used;
    while (remaining > 2) begin
      next = '0;
      kept = 0;
      for (int i = 0; i + 2 < remaining; i += 3) begin
        next[kept] = work[i] ^ work[i + 1] ^ work[i + 2];
        next[kept + 1] = ((work[i] & work[i + 1]) | (work[i] & work[i + 2]) | (work[i + 1] & work[i + 2])) << 1;
        kept += 2;
      end
      for (int i = remaining - remaining % 3; i < remaining; i++) begin
        next[kept] = work[i];
        kept++;
      end
      work = next;
      remaining = kept;
    end
    return work[1:0];
  endfunction

endmodule
