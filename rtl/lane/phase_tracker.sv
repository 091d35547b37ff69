// Decision-directed carrier phase tracker with a four-register loop and block delivery.
module phase_tracker
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush_n,
  input  logic                in_valid,
  input  logic [8:0]          in_pos,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic                tag_valid,
  input  logic [1:0]          tag_kind,
  input  logic                qam16,
  input  logic [3:0]          kp,
  input  logic [3:0]          ki,
  input  logic [8:0]          slice_unit,
  output logic                out_valid,
  output logic                out_last,
  output logic [19:0]         out_data,
  output logic [15:0]         block_count,
  output logic                trained
);

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_HOLD     = 2'd2;

  // Bit n is set where the Golay sequence g[n] is -1.
  function automatic logic [63:0] golay_negative_bits();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] next_first;
    logic [63:0] next_second;
    int          length;
    first = '0;
    second = '0;
    length = 1;
    for (int step = 0; step < 6; step++) begin
      next_first = first | (second << length);
      next_second = first | ((~second & ((64'd1 << length) - 64'd1)) << length);
      first = next_first;
      second = next_second;
      length = 2 * length;
    end
    return first;
  endfunction

  localparam logic [63:0] GOLAY_NEGATIVE = golay_negative_bits();

  // SETTINGS
  // Local copies of the port registers, which sit at the far edge of the lane,
  // with the slicer thresholds and the proportional saturation mask worked out.
  logic                qam16_q;
  logic [3:0]          kp_q;
  logic [3:0]          ki_q;
  logic                reach;
  logic signed [W+1:0] threshold_high;
  logic signed [W+1:0] threshold_low;
  logic [W+2:0]        proportional_mask;
  logic [W+1:0]        twice_unit;

  assign twice_unit = (W+2)'({slice_unit, 1'b0});

  always_ff @(posedge clk) begin
    qam16_q <= qam16;
    kp_q <= kp;
    ki_q <= ki;
    reach <= twice_unit <= (W+2)'((1 << (W - 1)) - 1);
    threshold_high <= twice_unit;
    threshold_low <= -twice_unit;
  end

  // P = sat(error << KP) clamps when error bits from 23 - KP up differ from its sign.
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < W + 3; bit_index++)
      proportional_mask[bit_index] <= (bit_index < W + 2) && (bit_index + 32'(kp) >= 23);
  end

  // ENTRY REGISTERS
  // Every input but the reset and the settings is taken one cycle late, so the
  // tracker behaves exactly as one cycle further down the stream. The derotator
  // registers its own recoding of the symbol.
  logic       entry_valid;
  logic [8:0] entry_pos;
  logic       entry_flush_n;
  logic       entry_tag_valid;
  logic [1:0] entry_tag_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_flush_n <= 1'b1;
      entry_tag_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
      entry_flush_n <= flush_n;
      entry_tag_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_pos <= in_pos;
    entry_tag_kind <= tag_kind;
  end

  // BLOCK KINDS
  logic       accept;
  logic       block_start;
  logic       head_valid;
  logic [1:0] head_kind;
  logic       next_head_valid;
  logic [1:0] next_head_kind;

  assign accept = entry_valid && entry_flush_n;
  assign block_start = accept && (entry_pos == 9'd0);

  tag_queue u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush_n         (entry_flush_n),
    .push            (entry_tag_valid),
    .push_kind       (entry_tag_kind),
    .pop             (block_start),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .next_head_valid (next_head_valid),
    .next_head_kind  (next_head_kind)
  );

  logic [1:0] block_kind;                   // kind of the block at the input
  logic       started;                      // block 0 seen since reset or flush
  logic [8:0] next_position;                // position of the next symbol
  logic [1:0] symbol_kind;
  logic       symbol_training;
  logic       symbol_hold;
  logic       symbol_data;

  always_comb begin
    symbol_kind = block_kind;
    if (entry_pos == 9'd0)
      symbol_kind = head_valid ? head_kind : KIND_DATA;
  end

  assign symbol_training = symbol_kind == KIND_TRAINING;
  assign symbol_hold = symbol_kind == KIND_HOLD;
  assign symbol_data = !symbol_training && !symbol_hold;

  always_ff @(posedge clk) begin
    if (!rst_n || !entry_flush_n) begin
      block_kind <= KIND_DATA;
      started <= 1'b0;
      block_count <= '0;
      next_position <= '0;
    end else if (accept) begin
      next_position <= entry_pos + 9'd1;
      if (block_start) begin
        block_kind <= symbol_kind;
        started <= 1'b1;
        if (started)
          block_count <= block_count + 16'd1;
      end
    end
  end

  // A training block's last symbol opens delivery.
  always_ff @(posedge clk) begin
    if (!rst_n)
      trained <= 1'b0;
    else if (accept && symbol_training && entry_pos == 9'd511)
      trained <= 1'b1;
  end

  // ZERO-PHASE SYMBOLS
  // The first four symbols after reset and the first four of a training block are
  // derotated by the phasor of theta = 0. It is written into the queue head one
  // cycle ahead, from the next state of the block logic, so that nothing lies
  // between the head register and the derotator.
  logic [2:0] reset_fill;                   // symbols after reset still to use theta = 0
  logic [2:0] reset_fill_next;
  logic [8:0] position_next;
  logic [1:0] kind_next;
  logic       zero_phase_next;

  always_comb begin
    reset_fill_next = reset_fill;
    if (accept && reset_fill != 3'd0)
      reset_fill_next = reset_fill - 3'd1;
    position_next = next_position;
    kind_next = block_kind;
    if (!entry_flush_n) begin
      position_next = '0;
      kind_next = KIND_DATA;
    end else if (accept) begin
      position_next = entry_pos + 9'd1;
      if (block_start)
        kind_next = symbol_kind;
    end
    if (position_next == 9'd0)
      zero_phase_next = next_head_valid && next_head_kind == KIND_TRAINING;
    else
      zero_phase_next = kind_next == KIND_TRAINING && position_next < 9'd4;
    if (!rst_n || reset_fill_next != 3'd0)
      zero_phase_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_fill <= 3'd4;
    else
      reset_fill <= reset_fill_next;
  end

  // STAGE 1: DEROTATION
  logic [23:0]         head;
  logic [23:0]         head_complement;
  logic [W-1:0]        derotated_re;
  logic [2:0]          derotated_re_range;
  logic [W-1:0]        derotated_im;
  logic [2:0]          derotated_im_range;

  derotator u_derotator (
    .clk            (clk),
    .in_re          (in_re),
    .in_im          (in_im),
    .quarter        (in_pos[1:0]),
    .phasor         (head),
    .phasor_negated (head_complement),
    .out_re         (derotated_re),
    .out_re_range   (derotated_re_range),
    .out_im         (derotated_im),
    .out_im_range   (derotated_im_range)
  );

  // The loop registers take no flush. A symbol already in the loop finishes its
  // update, so that the phasor history stays whole across a capture restart.
  logic                first_valid;
  logic [W-1:0]        first_re;
  logic [2:0]          first_re_range;
  logic [W-1:0]        first_im;
  logic [2:0]          first_im_range;
  logic [1:0]          first_quarter;
  logic                first_known;
  logic                first_golay_negative;
  logic                first_hold;
  logic                first_restart;
  logic                first_deliver;
  logic                first_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= accept;
  end

  always_ff @(posedge clk) begin
    first_re <= derotated_re;
    first_re_range <= derotated_re_range;
    first_im <= derotated_im;
    first_im_range <= derotated_im_range;
    first_quarter <= entry_pos[1:0];
    first_known <= symbol_training || (symbol_data && entry_pos >= 9'd448);
    first_golay_negative <= GOLAY_NEGATIVE[entry_pos[5:0]];
    first_hold <= symbol_hold;
    first_restart <= symbol_training && entry_pos == 9'd0;
    first_deliver <= symbol_data && trained && entry_pos < 9'd448;
    first_last <= entry_pos == 9'd447;
  end

  // STAGE 2: SATURATION, DECISION AND PHASE ERROR
  logic signed [W-1:0] turned_re;
  logic signed [W-1:0] turned_im;
  logic signed [W+2:0] phase_error;

  phase_detector u_detector (
    .v_re_rounded   (first_re),
    .v_re_range     (first_re_range),
    .v_im_rounded   (first_im),
    .v_im_range     (first_im_range),
    .quarter        (first_quarter),
    .known          (first_known),
    .golay_negative (first_golay_negative),
    .hold           (first_hold),
    .qam16          (qam16_q),
    .reach          (reach),
    .threshold_high (threshold_high),
    .threshold_low  (threshold_low),
    .v_re           (turned_re),
    .v_im           (turned_im),
    .error          (phase_error)
  );

  logic                second_valid;
  logic signed [W+2:0] second_error;
  logic                second_restart;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    second_error <= phase_error;
    second_restart <= first_restart;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !entry_flush_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= first_valid && first_deliver;
      out_last <= first_valid && first_deliver && first_last;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {output_rail(turned_re), output_rail(turned_im)};
  end

  function automatic logic [9:0] output_rail(input logic signed [W-1:0] value);
    logic signed [W:0] rounded;
    if (W == 9)
      return 10'({value[W-1], value});
    if (W == 11) begin
      rounded = ((W+1)'(value) + (W+1)'(1)) >>> 1;
      if (rounded > (W+1)'(511))
        return 10'd511;
      return 10'(rounded);
    end
    return 10'(value);
  endfunction

  // STAGE 3: LOOP FILTER AND PHASE ACCUMULATOR
  logic [15:0] theta;
  logic [23:0] integral_sum;
  logic        integral_clamped;
  logic        integral_negative;
  logic [15:0] theta_next;
  logic [23:0] integral_sum_next;
  logic        integral_clamped_next;
  logic        integral_negative_next;
  logic        third_valid;

  loop_filter u_filter (
    .error                  (second_error),
    .kp                     (kp_q),
    .ki                     (ki_q),
    .proportional_mask      (proportional_mask),
    .restart                (second_restart),
    .theta                  (theta),
    .integral_sum           (integral_sum),
    .integral_clamped       (integral_clamped),
    .integral_negative      (integral_negative),
    .theta_next             (theta_next),
    .integral_sum_next      (integral_sum_next),
    .integral_clamped_next  (integral_clamped_next),
    .integral_negative_next (integral_negative_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta <= '0;
      integral_sum <= '0;
      integral_clamped <= 1'b0;
      integral_negative <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
      if (second_valid) begin
        theta <= theta_next;
        integral_sum <= integral_sum_next;
        integral_clamped <= integral_clamped_next;
        integral_negative <= integral_negative_next;
      end
    end
  end

  // STAGE 4: PHASOR TABLE
  // theta[15:7] indexes the table, which holds the rounding of (theta + 128) >> 8.
  logic        table_cos_negative;
  logic [10:0] table_cos;
  logic        table_sin_negative;
  logic [10:0] table_sin;

  phasor_rom u_rom (
    .index         (theta[15:7]),
    .cos_negative  (table_cos_negative),
    .cos_magnitude (table_cos),
    .sin_negative  (table_sin_negative),
    .sin_magnitude (table_sin)
  );

  // A negative magnitude is inverted here, where the table leaves time, so that
  // the derotator's rows need no sign logic.
  logic [10:0] inverted_cos;
  logic [10:0] inverted_sin;

  assign inverted_cos = table_cos ^ {11{table_cos_negative}};
  assign inverted_sin = table_sin ^ {11{table_sin_negative}};

  phasor_queue u_phasors (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (third_valid),
    .push_phasor     ({table_cos_negative, inverted_cos, table_sin_negative, inverted_sin}),
    .pop             (accept),
    .zero_phase      (zero_phase_next),
    .head            (head),
    .head_complement (head_complement)
  );

  // TAG AT EVERY BLOCK START
  // The check waits for the first reset, because at gate level the top's reset
  // chain powers up released and the tag queue starts from any state.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && entry_flush_n && reset_seen)
      assert (!(block_start && !head_valid));
  end
`endif

endmodule
