// Sixteen-entry symbol FIFO with a reserved entry for each block's last symbol.
module out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_n,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [19:0] in_data,
  input  logic        sym_ready,
  output logic        sym_valid,
  output logic        sym_last,
  output logic [19:0] sym_data,
  output logic        drop_event,
  output logic        cut_event
);

  localparam int DEPTH = 15; // behind the output register

  logic [20:0] memory [DEPTH];
  logic [4:0]  used;            // output register included
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic        below_reserve;
  logic        below_full;
  logic        accept;
  logic        write;
  logic        transfer;
  logic        load_output;
  logic        memory_empty;
  logic        pop;
  logic        bypass;
  logic        push;
  logic        block_open;
  logic        block_open_next;

  // DROP RULE
  // A symbol that is not a block's last may take the entry that this edge's
  // transfer frees, so a stall of 16 cycles at the densest burst of the pair
  // pattern (16 symbols in 18 cycles) loses nothing. Both comparisons use the
  // registered count, so sym_ready only passes the final gates.
  assign below_reserve = (used < 5'd15);
  assign below_full = (used < 5'd16);
  assign accept = in_valid && (below_reserve || (below_full && (in_last || transfer)));
  assign drop_event = in_valid && !accept;
  assign write = in_valid && below_full;

  // PORT HANDSHAKE
  assign transfer = sym_valid && sym_ready;
  assign load_output = !sym_valid || transfer;
  assign memory_empty = (used < 5'd2);
  assign pop = load_output && !memory_empty;
  assign bypass = load_output && memory_empty && accept;
  assign push = accept && !bypass;

  // The last flag is reset with the valid bit, so that no control output
  // is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      used <= '0;
      write_index <= '0;
      read_index <= '0;
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
    end else begin
      used <= used + {4'd0, accept} - {4'd0, transfer};
      if (push)
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      if (pop)
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      if (load_output)
        sym_valid <= pop || bypass;
      if (pop)
        sym_last <= memory[read_index][20];
      else if (bypass)
        sym_last <= in_last;
    end
  end

  // STORAGE
  // Every symbol that arrives below a full count is written, also when it
  // bypasses to the port or is dropped, so that the write enables do not
  // depend on sym_ready. The index only moves on a push, so such a write
  // leaves the entry free.
  always_ff @(posedge clk) begin
    if (write)
      memory[write_index] <= {in_last, in_data};
    if (pop)
      sym_data <= memory[read_index][19:0];
    else if (bypass)
      sym_data <= in_data;
  end

  // BLOCK CUT
  // A block is open at the port from its first transfer until the transfer
  // of its last symbol. A reset or flush in that state cuts it.
  always_comb begin
    if (transfer)
      block_open_next = !sym_last;
    else
      block_open_next = block_open;
  end

  assign cut_event = (!rst_n || !flush_n) && block_open_next;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n)
      block_open <= 1'b0;
    else
      block_open <= block_open_next;
  end

endmodule
