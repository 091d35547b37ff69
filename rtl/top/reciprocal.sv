// Reciprocal of the weight denominator by normalization, seed table and one Newton step.
module reciprocal (
  input  logic        clk,
  input  logic [23:0] den,
  output logic [15:0] r1,
  output logic [4:0]  lz,
  output logic        zero
);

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
  logic [15:0] seed;
  logic [23:0] m_product;
  logic [15:0] r0_product;
  logic [4:0]  lz_product;
  logic        zero_product;

  seed_rom u_seed_rom (
    .index (m_seed[22:16]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    m_product <= m_seed;
    r0_product <= seed;
    lz_product <= lz_seed;
    zero_product <= zero_seed;
  end

  // m * r0 AS TWO PARTIAL PRODUCTS
  logic [24:0] partial_high;
  logic [31:0] partial_low;
  logic [15:0] r0_sum;
  logic [4:0]  lz_sum;
  logic        zero_sum;

  always_ff @(posedge clk) begin
    partial_high <= 25'(32'(m_product) * 32'(r0_product[15:8]));
    partial_low <= 32'(m_product) * 32'(r0_product[7:0]);
    r0_sum <= r0_product;
    lz_sum <= lz_product;
    zero_sum <= zero_product;
  end

  // NEWTON ERROR
  // t1 = (m * r0) >> 23 always lies within 255 of 2^16, so its low ten bits give the
  // signed offset delta = t1 - 2^16 and e1 = 2^16 - delta. Only product bits 32:0 are formed.
  logic [32:0] product;
  logic [9:0]  delta;
  logic [15:0] r0_error;
  logic [4:0]  lz_error;
  logic        zero_error;

  assign product = {partial_high, 8'd0} + {1'b0, partial_low};

  always_ff @(posedge clk) begin
    delta <= product[32:23];
    r0_error <= r0_sum;
    lz_error <= lz_sum;
    zero_error <= zero_sum;
  end

  // NEWTON PRODUCT
  // r0 * e1 = r0 * 2^16 + r0 * (~delta + 1), so r1 = r0 + ((r0 * ~delta + r0) >> 16).
  logic signed [26:0] correction;
  logic [15:0]        r0_step;
  logic [4:0]         lz_step;
  logic               zero_step;

  always_ff @(posedge clk) begin
    correction <= 27'($signed({1'b0, r0_error})) * 27'($signed(~delta));
    r0_step <= r0_error;
    lz_step <= lz_error;
    zero_step <= zero_error;
  end

  // NEWTON STEP
  logic signed [26:0] rounding;

  assign rounding = correction + $signed({11'd0, r0_step});

  always_ff @(posedge clk) begin
    r1 <= r0_step + 16'(rounding >>> 16);
    lz <= lz_step;
    zero <= zero_step;
  end

endmodule
