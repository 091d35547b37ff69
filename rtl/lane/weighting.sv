// Per-bin weighting Z = Wk * Y from two ping-pong weight banks, with CE capture and bank control.
module weighting
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush_n,
  input  logic                in_valid,
  input  logic [8:0]          in_pos,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic                ce_arm,
  input  logic [15:0]         ce_block,
  input  logic                swap_arm,
  input  logic [15:0]         swap_block,
  input  logic                wt_valid,
  input  logic [7:0]          wt_addr,
  input  logic [63:0]         wt_data,
  input  logic                wt_done,
  output logic                out_valid,
  output logic                out_start,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                ce_valid,
  output logic [7:0]          ce_addr,
  output logic [4*W-1:0]      ce_data,
  output logic                ce_done,
  output logic                tag_valid,
  output logic [1:0]          tag_kind,
  output logic                reserved,
  output logic                load_complete,
  output logic                active_bank,
  output logic                weights_valid,
  output logic                ce_armed,
  output logic                swap_armed,
  output logic                ev_ce_refused,
  output logic                ev_swap_late,
  output logic                ev_ce_captured
);

  localparam int SUM_WIDTH = W + 17;         // two W x 16 products and the rounding half

  // CONTROL
  logic accept;
  logic started;
  logic swap_now;
  logic capture_take;

  assign accept = in_valid && flush_n;

  weighting_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush_n       (flush_n),
    .accept        (accept),
    .in_pos        (in_pos),
    .ce_arm        (ce_arm),
    .ce_block      (ce_block),
    .swap_arm      (swap_arm),
    .swap_block    (swap_block),
    .wt_done       (wt_done),
    .started       (started),
    .swap_now      (swap_now),
    .capture_take  (capture_take),
    .reserved      (reserved),
    .load_complete (load_complete),
    .active_bank   (active_bank),
    .weights_valid (weights_valid),
    .ce_armed      (ce_armed),
    .swap_armed    (swap_armed),
    .tag_valid     (tag_valid),
    .tag_kind      (tag_kind),
    .ev_ce_refused (ev_ce_refused),
    .ev_swap_late  (ev_swap_late)
  );

  // BANK REQUESTS
  // Word a holds positions 2a and 2a+1. An odd position reads the next word, so
  // that every word is ready one sample ahead, and position 511 reads word 0 of
  // the bank that the next block uses. Before block 0 word 0 is read every cycle.
  logic       read_request;
  logic [7:0] read_address;
  logic       read_bank;
  logic       read_weights_valid;
  logic       write_request;
  logic       write_bank;

  assign read_request = (accept && in_pos[0]) || (!started && !accept);
  assign read_address = (accept && in_pos[0]) ? in_pos[8:1] + 8'd1 : 8'd0;
  assign read_bank = active_bank ^ swap_now;
  assign read_weights_valid = weights_valid || swap_now;

  // The inactive bank is locked from load complete until the swap, so a write
  // never meets a read of the same bank.
  assign write_request = wt_valid && !load_complete;
  assign write_bank = !active_bank;

  // BANK INPUT REGISTERS
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_request
    logic reads;
    logic writes;

    assign reads = read_request && read_bank == 1'(bank);
    assign writes = write_request && write_bank == 1'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= reads || writes;
        bank_write[bank] <= writes && !reads;
      end
    end

    always_ff @(posedge clk) begin
      bank_address[bank] <= reads ? read_address : wt_addr;
    end
  end

  always_ff @(posedge clk) begin
    bank_data <= wt_data;
  end

  // WEIGHT BANKS
  logic [1:0][63:0] bank_read_data;

  sram_1p_256x64 u_bank0 (
    .clk     (clk),
    .en      (bank_enable[0]),
    .wr_en   (bank_write[0]),
    .addr    (bank_address[0]),
    .wr_data (bank_data),
    .rd_data (bank_read_data[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk     (clk),
    .en      (bank_enable[1]),
    .wr_en   (bank_write[1]),
    .addr    (bank_address[1]),
    .wr_data (bank_data),
    .rd_data (bank_read_data[1])
  );

  // WEIGHT REGISTER
  // It loads in the cycle after every read, valid sample or not, because the
  // macro output is not held.
  logic       read_issued;
  logic       read_issued_bank;
  logic       read_issued_valid;
  logic       read_done;
  logic       read_done_bank;
  logic       read_done_valid;
  logic [63:0] weight_word;
  logic        weight_enable;                // zero output while no weights are valid

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      weight_enable <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_done <= read_issued;
      if (read_done)
        weight_enable <= read_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_bank <= read_bank;
    read_issued_valid <= read_weights_valid;
    read_done_bank <= read_issued_bank;
    read_done_valid <= read_issued_valid;
    if (read_done)
      weight_word <= read_done_bank ? bank_read_data[1] : bank_read_data[0];
  end

  // SAMPLE PIPELINE
  // Two registers bring the sample level with its weight word.
  logic                first_valid;
  logic                first_start;
  logic                first_odd;
  logic signed [W-1:0] first_re;
  logic signed [W-1:0] first_im;
  logic                second_valid;
  logic                second_start;
  logic                second_odd;
  logic signed [W-1:0] second_re;
  logic signed [W-1:0] second_im;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= accept;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_start <= in_pos == 9'd0;
    first_odd <= in_pos[0];
    first_re <= in_re;
    first_im <= in_im;
    second_start <= first_start;
    second_odd <= first_odd;
    second_re <= first_re;
    second_im <= first_im;
  end

  // PRODUCTS
  // Each rail's two products and its rounding half are summed by one Booth tree
  // and registered in carry-save form. The weight half select sits on the factor
  // side of the tree, in parallel with the Booth digits of the sample.
  logic signed [15:0]       weight_re;
  logic signed [15:0]       weight_im;
  logic [SUM_WIDTH-1:0]     re_sum;
  logic [SUM_WIDTH-1:0]     re_carry;
  logic [SUM_WIDTH-1:0]     im_sum;
  logic [SUM_WIDTH-1:0]     im_carry;

  assign weight_re = second_odd ? weight_word[47:32] : weight_word[15:0];
  assign weight_im = second_odd ? weight_word[63:48] : weight_word[31:16];

  product_sum_tree #(
    .SAMPLE_WIDTH  (W),
    .FACTOR_WIDTH  (16),
    .FACTOR_SIGNED (1'b1),
    .SUM_WIDTH     (SUM_WIDTH),
    .SUBTRACT      (1'b1),
    .ADDEND        (64'd4096)
  ) u_re_tree (
    .sample_a          (second_re),
    .factor_a_negative (1'b0),
    .factor_a          (weight_re),
    .sample_b          (second_im),
    .factor_b_negative (1'b0),
    .factor_b          (weight_im),
    .sum               (re_sum),
    .carry             (re_carry)
  );

  product_sum_tree #(
    .SAMPLE_WIDTH  (W),
    .FACTOR_WIDTH  (16),
    .FACTOR_SIGNED (1'b1),
    .SUM_WIDTH     (SUM_WIDTH),
    .SUBTRACT      (1'b0),
    .ADDEND        (64'd4096)
  ) u_im_tree (
    .sample_a          (second_re),
    .factor_a_negative (1'b0),
    .factor_a          (weight_im),
    .sample_b          (second_im),
    .factor_b_negative (1'b0),
    .factor_b          (weight_re),
    .sum               (im_sum),
    .carry             (im_carry)
  );

  logic                 product_valid;
  logic                 product_start;
  logic                 product_enable;
  logic [SUM_WIDTH-1:0] product_re_sum;
  logic [SUM_WIDTH-1:0] product_re_carry;
  logic [SUM_WIDTH-1:0] product_im_sum;
  logic [SUM_WIDTH-1:0] product_im_carry;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n)
      product_valid <= 1'b0;
    else
      product_valid <= second_valid;
  end

  always_ff @(posedge clk) begin
    product_start <= second_start;
    product_enable <= weight_enable;
    product_re_sum <= re_sum;
    product_re_carry <= re_carry;
    product_im_sum <= im_sum;
    product_im_carry <= im_carry;
  end

  // ROUNDING AND OUTPUT
  logic signed [W-1:0] weighted_re;
  logic signed [W-1:0] weighted_im;

  round_saturate #(
    .SUM_WIDTH (SUM_WIDTH),
    .SHIFT     (13)
  ) u_re_round (
    .sum   (product_re_sum),
    .carry (product_re_carry),
    .value (weighted_re)
  );

  round_saturate #(
    .SUM_WIDTH (SUM_WIDTH),
    .SHIFT     (13)
  ) u_im_round (
    .sum   (product_im_sum),
    .carry (product_im_carry),
    .value (weighted_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_start <= product_valid && product_start;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= product_enable ? weighted_re : '0;
    out_im <= product_enable ? weighted_im : '0;
  end

  // CE CAPTURE
  ce_capture u_ce (
    .clk      (clk),
    .rst_n    (rst_n),
    .take     (capture_take),
    .in_pos   (in_pos),
    .in_re    (in_re),
    .in_im    (in_im),
    .odd_re   (first_re),
    .odd_im   (first_im),
    .ce_valid (ce_valid),
    .ce_addr  (ce_addr),
    .ce_data  (ce_data),
    .ce_done  (ce_done)
  );

  assign ev_ce_captured = ce_done;

endmodule
