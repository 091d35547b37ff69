// Queue of block kinds from the weighting, taken one at each block start at the tracker.
module tag_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush_n,
  input  logic       push,
  input  logic [1:0] push_kind,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_kind,
  output logic       next_head_valid,   // head after this cycle's push and pop
  output logic [1:0] next_head_kind
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][1:0] entry;
  logic [2:0]            count;

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n)
      count <= '0;
    else if (push && !pop && count != 3'(DEPTH))
      count <= count + 3'd1;
    else if (pop && !push && count != 3'd0)
      count <= count - 3'd1;
  end

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic load_new;

    assign load_new = push && (pop ? (count == 3'(slot + 1)) : (count == 3'(slot)));

    if (slot < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load_new)
          entry[slot] <= push_kind;
        else if (pop)
          entry[slot] <= entry[slot+1];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (load_new)
          entry[slot] <= push_kind;
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_kind = entry[0];

  // NEXT HEAD
  // Head after this cycle's push and pop, as the count and entries will hold it.
  logic [1:0] second_kind;

  assign second_kind = entry[1];

  always_comb begin
    next_head_valid = head_valid;
    next_head_kind = head_kind;
    if (!flush_n) begin
      next_head_valid = 1'b0;
    end else if (pop) begin
      next_head_valid = (count > 3'd1) || (push && count == 3'd1);
      next_head_kind = (count > 3'd1) ? second_kind : push_kind;
    end else if (count == 3'd0) begin
      next_head_valid = push;
      next_head_kind = push_kind;
    end
  end

  // QUEUE BOUNDS
  // The bound waits for the first reset, because at gate level the top's reset
  // chain powers up released and the count starts from any value.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && flush_n && reset_seen)
      assert (!(push && !pop && count == 3'(DEPTH)));
  end
`endif

endmodule
