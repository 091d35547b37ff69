// Delay line of an SDF stage in a two-port register file, two samples per word.
module sdf_delay_ram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_ahead,  // an even sample enters the stage at the next edge
  input  logic             shift,
  input  logic             odd,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // The registers on either side of the macro hold two samples of the line between them,
  // so the macro needs one word less than DEPTH / 2.
  localparam int WORDS = DEPTH / 2 - 1;
  localparam int ADDRESS_BITS = $clog2(DEPTH / 2);
  localparam int MACRO_BITS = (DEPTH == 64) ? 46 : 64;
  localparam int SPARE_BITS = MACRO_BITS - 2 * WIDTH;
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(WORDS - 1);

  // WRITE SIDE
  // A stage whose first sample is odd skips that lone sample, so that word addresses keep
  // the same offset between reads and writes whatever the starting parity.
  logic [WIDTH-1:0]        pair_low;
  logic                    paired;
  logic                    write;
  logic                    wr_en;
  logic [ADDRESS_BITS-1:0] wr_addr;
  logic [2*WIDTH-1:0]      wr_data;

  always_ff @(posedge clk) begin
    if (shift && !odd)
      pair_low <= in_data;
  end

  always_ff @(posedge clk) begin
    wr_data <= {in_data, pair_low};
  end

  assign write = shift && odd && paired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paired  <= 1'b0;
      wr_en   <= 1'b0;
      wr_addr <= LAST_ADDRESS;
    end else begin
      if (shift && !odd)
        paired <= 1'b1;
      wr_en <= write;
      if (write)
        wr_addr <= (wr_addr == LAST_ADDRESS) ? '0 : wr_addr + 1'b1;
    end
  end

  // READ SIDE
  // The next word is read while the even sample of the current word is at the butterfly,
  // one sample period ahead of use. The macro output is not held, so the word register
  // loads on the cycle after every read.
  logic                    rd_en;
  logic                    rd_done;
  logic [ADDRESS_BITS-1:0] rd_addr;
  logic [2*WIDTH-1:0]      rd_data;
  logic [SPARE_BITS-1:0]   unused_rd_bits;
  logic [2*WIDTH-1:0]      word;
  logic [WIDTH-1:0]        pair_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_done <= 1'b0;
      rd_addr <= LAST_ADDRESS;
    end else begin
      rd_en   <= read_ahead;
      rd_done <= rd_en;
      if (read_ahead)
        rd_addr <= (rd_addr == LAST_ADDRESS) ? '0 : rd_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_done)
      word <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (shift && !odd)
      pair_high <= word[2*WIDTH-1:WIDTH];
  end

  assign out_data = odd ? pair_high : word[WIDTH-1:0];

  // ADDRESS CHECK
  // The check waits for the first reset, because at gate level the top's reset
  // chain powers up released and both addresses start from any value.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen && rd_en && wr_en)
      assert (rd_addr != wr_addr);
  end
`endif

  // MACRO
  if (DEPTH == 256) begin : g_words128
    sram_2p_128x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data ({unused_rd_bits, rd_data}),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data ({{SPARE_BITS{1'b0}}, wr_data})
    );
  end else if (DEPTH == 128) begin : g_words64
    sram_2p_64x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data ({unused_rd_bits, rd_data}),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data ({{SPARE_BITS{1'b0}}, wr_data})
    );
  end else begin : g_words32
    sram_2p_32x46 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data ({unused_rd_bits, rd_data}),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data ({{SPARE_BITS{1'b0}}, wr_data})
    );
  end

endmodule
