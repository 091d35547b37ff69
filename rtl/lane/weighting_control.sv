// Block numbering, CE and swap arming, reservation, bank swap and block tags of the weighting.
module weighting_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_n,
  input  logic        accept,                 // valid sample at the weighting input
  input  logic [8:0]  in_pos,
  input  logic        ce_arm,
  input  logic [15:0] ce_block,
  input  logic        swap_arm,
  input  logic [15:0] swap_block,
  input  logic        wt_done,
  output logic        started,                // block 0 seen since reset or flush
  output logic        swap_now,               // bank swap before the next block
  output logic        capture_take,           // sample to the CE port
  output logic        reserved,
  output logic        load_complete,
  output logic        active_bank,
  output logic        weights_valid,
  output logic        ce_armed,
  output logic        swap_armed,
  output logic        tag_valid,
  output logic [1:0]  tag_kind,
  output logic        ev_ce_refused,
  output logic        ev_swap_late
);

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_HOLD     = 2'd2;

  logic [15:0] next_block;                    // number of the next block to arrive
  logic [15:0] ce_target;
  logic [15:0] swap_target;
  logic        swap_late_seen;                // swap_late already reported for this arming
  logic        capturing;
  logic        training_pending;              // a swap took place, its block not yet tagged

  // BOUNDARIES
  // The swap is decided where the first weight word of the next block is read:
  // at the last sample of a block, or in any idle cycle before block 0. The
  // block's CE capture, tag and swap_late follow at its first sample.
  logic        block_start;
  logic        block_last;
  logic        boundary;
  logic        swap_due;
  logic        ce_hit;
  logic        swap_missed;

  assign block_start = accept && in_pos == 9'd0;
  assign block_last = accept && in_pos == 9'd511;
  assign boundary = flush_n && (block_last || (!started && !accept));
  assign swap_due = 16'(next_block - swap_target) < 16'd32768;   // at or after, with 16-bit wrap
  assign swap_now = boundary && swap_armed && swap_due && load_complete;
  assign ce_hit = block_start && ce_armed && next_block == ce_target;
  assign swap_missed = block_start && swap_armed && swap_due && !swap_late_seen;
  assign capture_take = accept && (capturing || (ce_hit && !reserved));

  // BLOCK NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      started <= 1'b0;
      next_block <= '0;
    end else if (block_start) begin
      started <= 1'b1;
      next_block <= next_block + 16'd1;
    end
  end

  // ARMINGS
  // A new arming in the same cycle as a hit replaces the one just used.
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      ce_armed <= 1'b0;
      swap_armed <= 1'b0;
      swap_late_seen <= 1'b0;
    end else begin
      if (ce_arm)
        ce_armed <= 1'b1;
      else if (ce_hit)
        ce_armed <= 1'b0;
      if (swap_arm) begin
        swap_armed <= 1'b1;
        swap_late_seen <= 1'b0;
      end else if (swap_now) begin
        swap_armed <= 1'b0;
        swap_late_seen <= 1'b0;
      end else if (swap_missed) begin
        swap_late_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_arm)
      ce_target <= ce_block;
    if (swap_arm)
      swap_target <= swap_block;
  end

  // BANKS, LOAD AND RESERVATION
  // A flush abandons a capture in progress and releases its reservation, but a
  // completed capture keeps it until its weights are swapped in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      weights_valid <= 1'b0;
      load_complete <= 1'b0;
      reserved <= 1'b0;
      capturing <= 1'b0;
    end else begin
      if (swap_now) begin
        active_bank <= !active_bank;
        weights_valid <= 1'b1;
        load_complete <= 1'b0;
      end else if (wt_done) begin
        load_complete <= 1'b1;
      end
      if (!flush_n) begin
        capturing <= 1'b0;
        if (capturing)
          reserved <= 1'b0;
      end else if (ce_hit && !reserved) begin
        capturing <= 1'b1;
        reserved <= 1'b1;
      end else begin
        if (swap_now)
          reserved <= 1'b0;
        if (block_last)
          capturing <= 1'b0;
      end
    end
  end

  // TAGS AND EVENTS
  // A block that is both the swap block and an armed CE block is tagged training.
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n)
      training_pending <= 1'b0;
    else if (swap_now)
      training_pending <= 1'b1;
    else if (block_start)
      training_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      tag_valid <= 1'b0;
      ev_ce_refused <= 1'b0;
      ev_swap_late <= 1'b0;
    end else begin
      tag_valid <= block_start;
      ev_ce_refused <= ce_hit && reserved;
      ev_swap_late <= swap_missed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_kind <= KIND_DATA;
    else if (block_start)
      tag_kind <= training_pending ? KIND_TRAINING : (ce_hit ? KIND_HOLD : KIND_DATA);
  end

endmodule
