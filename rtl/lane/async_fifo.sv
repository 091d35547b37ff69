// Eight-word sample FIFO from fclk to clk_core with Gray pointers.
module async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [33:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_flush_n,
  output logic        read_valid,
  output logic [15:0] read_sample,
  output logic        read_mark,
  output logic        write_pointer_zero
);

  logic [33:0] memory [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        write_enable;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic        empty;
  logic        pointers_aligned;
  logic        read_word;
  logic [33:0] word;
  logic        odd_pending;

  // WRITE SIDE
  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_enable = write_rst_n && write_valid && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear)
      write_binary <= '0;
    else if (write_enable)
      write_binary <= write_binary_next;
  end

  // The pointer that clk_core reads clears asynchronously, so that a reset
  // defines it while the write clock is stopped.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_gray <= '0;
    else if (write_clear)
      write_gray <= '0;
    else if (write_enable)
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
  end

  always_ff @(posedge write_clk) begin
    if (write_enable)
      memory[write_binary[2:0]] <= write_data;
  end

  // READ SIDE
  // After a lane reset the read side waits until its synchronizer shows the
  // cleared write pointer.
  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_pointer_zero = (write_gray_sync == 4'd0);
  assign empty = (read_gray == write_gray_sync);
  assign read_word = pointers_aligned && !empty && !odd_pending;
  assign read_binary_next = read_binary + 4'd1;
  assign word = memory[read_binary[2:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n)
      pointers_aligned <= 1'b0;
    else if (write_pointer_zero)
      pointers_aligned <= 1'b1;
  end

  // The pointer moves when the odd sample leaves, so the word stays in place
  // for its second cycle and no holding register is needed.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !read_flush_n) begin
      read_binary <= '0;
      read_gray <= '0;
      odd_pending <= 1'b0;
      read_valid <= 1'b0;
    end else if (odd_pending) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      odd_pending <= 1'b0;
      read_valid <= 1'b1;
    end else begin
      odd_pending <= read_word;
      read_valid <= read_word;
    end
  end

  // UNPACK
  always_ff @(posedge read_clk) begin
    if (odd_pending) begin
      read_sample <= word[31:16];
      read_mark <= word[33];
    end else if (read_word) begin
      read_sample <= word[15:0];
      read_mark <= word[32];
    end
  end

endmodule
