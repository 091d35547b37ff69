// Queue of phasors waiting for the symbol four places after the one that produced them.
module phasor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [23:0] push_phasor,
  input  logic        pop,
  input  logic        zero_phase,          // next symbol takes theta = 0
  output logic [23:0] head,
  output logic [23:0] head_complement      // complement of the head, in its own register
);

  // Symbols in flight and queued phasors always add up to four, so the queue
  // holds at least one entry at the start of every cycle and never overflows.
  localparam int DEPTH = 4;

  // Phasor of theta = 0: cos 2047 and sin 0, both positive.
  localparam logic [23:0] ZERO_PHASOR = {1'b0, 11'd2047, 1'b0, 11'd0};

  logic [DEPTH-1:0][23:0] entry;
  logic [2:0]             count;           // reset leaves four undefined entries

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 3'(DEPTH);
    else if (push && !pop)
      count <= count + 3'd1;
    else if (pop && !push)
      count <= count - 3'd1;
  end

  // ENTRIES
  // The head is entry 0, and a pop shifts every entry down by one. A symbol that
  // takes theta = 0 still pops the head, which is overwritten while it waits.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic load_new;

    assign load_new = push && (pop ? (count == 3'(slot + 1)) : (count == 3'(slot)));

    if (slot == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (zero_phase)
          entry[slot] <= ZERO_PHASOR;
        else if (load_new)
          entry[slot] <= push_phasor;
        else if (pop)
          entry[slot] <= entry[slot+1];
      end
    end else if (slot < DEPTH - 1) begin : g_middle
      always_ff @(posedge clk) begin
        if (load_new)
          entry[slot] <= push_phasor;
        else if (pop)
          entry[slot] <= entry[slot+1];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (load_new)
          entry[slot] <= push_phasor;
      end
    end
  end

  assign head = entry[0];

  // HEAD COMPLEMENT
  // The derotator reads the complement as the negated phasor, which lets the head
  // and this copy each drive half of its rows.
  always_ff @(posedge clk) begin
    if (zero_phase)
      head_complement <= ~ZERO_PHASOR;
    else if (push && (pop ? (count == 3'd1) : (count == 3'd0)))
      head_complement <= ~push_phasor;
    else if (pop)
      head_complement <= ~entry[1];
  end

  // QUEUE BOUNDS
  // The bounds wait for the first reset, because at gate level the top's reset
  // chain powers up released and the count starts from any value.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(pop && count == 3'd0));
      assert (!(push && !pop && count == 3'(DEPTH)));
    end
  end
`endif

endmodule
