// Unit bench of the output FIFO: drop rule, reserved last entry, ready patterns and block cuts.
`timescale 1ps / 1ps

module out_fifo_tb;

  localparam int HALF = 470;
  localparam int SYMBOLS = 448;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [19:0] in_data = '0;
  logic        sym_ready = 1'b1;
  logic        sym_valid;
  logic        sym_last;
  logic [19:0] sym_data;
  logic        drop_event;
  logic        cut_event;

  always #(HALF) clk = !clk;

  out_fifo u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush_n    (flush_n),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .sym_ready  (sym_ready),
    .sym_valid  (sym_valid),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .drop_event (drop_event),
    .cut_event  (cut_event)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $realtime, text);
  endtask

  // REFERENCE QUEUE
  // A symbol that is not a block's last counts the entries in use after the
  // transfer of the same edge, a last symbol counts them before it.
  logic [20:0] queue [$];
  int drops = 0;
  int drop_events = 0;
  int cut_events = 0;
  int transfers = 0;
  bit open_block = 1'b0;
  int open_number = -1;
  int next_index = 0;
  int lossless = 1;
  int ready_low_run = 0;

  always @(posedge clk) begin
    bit transfer;
    bit accept;
    transfer = (sym_valid === 1'b1) && (sym_ready === 1'b1);
    if (drop_event === 1'b1)
      drop_events++;
    if (cut_event === 1'b1)
      cut_events++;
    if (rst_n !== 1'b1 || flush_n !== 1'b1) begin
      if (transfer)
        void'(queue.pop_front());
      queue.delete();
    end else begin
      accept = 1'b0;
      if (in_valid) begin
        accept = (queue.size() - int'(transfer) < 15) || (in_last && queue.size() < 16);
        if (!accept) begin
          drops++;
          if (lossless)
            fail($sformatf("symbol dropped with ready low for at most 16 cycles (%0d in use)", queue.size()));
        end
      end
      if (transfer)
        void'(queue.pop_front());
      if (accept)
        queue.push_back({in_last, in_data});
    end
  end

  // PORT CHECKS
  always @(negedge clk) begin
    int number;
    int index;
    if (rst_n === 1'b1 && flush_n === 1'b1) begin
      if (sym_valid !== (queue.size() != 0))
        fail($sformatf("sym_valid %b with %0d entries", sym_valid, queue.size()));
      if (sym_valid === 1'b1 && {sym_last, sym_data} !== queue[0])
        fail($sformatf("symbol %h where %h was expected", {sym_last, sym_data}, queue[0]));
    end
    if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
      transfers++;
      number = int'(sym_data[19:10]);
      index = int'(sym_data[9:0]);
      if (open_block && number != open_number)
        fail($sformatf("block %0d started while block %0d was open", number, open_number));
      if (open_block && index < next_index)
        fail("symbols of a block out of order");
      if (sym_last !== (index == SYMBOLS - 1))
        fail("sym_last on the wrong symbol");
      open_block = !sym_last;
      open_number = number;
      next_index = index + 1;
    end
  end

  // SYMBOL SOURCE
  // The tracker delivers positions 0 to 447 of each block at the read side's
  // rate of 880 Msym/s in pairs, then the guard positions pass without output.
  localparam real RATE = 2.0 * 941.0 / 2272.7;  // samples per core cycle

  int  block_number = 0;
  bit  back_to_back = 1'b0;
  bit  odd_pending = 1'b0;
  real credit = 0.0;

  task automatic send_block(input int guard_positions);
    int position;
    bit emit;
    position = 0;
    while (position < SYMBOLS + guard_positions) begin
      @(posedge clk);
      #1;
      credit += RATE;
      emit = back_to_back || odd_pending || (credit >= 2.0);
      if (!back_to_back && !odd_pending && emit) begin
        credit -= 2.0;
        odd_pending = 1'b1;
      end else begin
        odd_pending = 1'b0;
      end
      in_valid = emit && (position < SYMBOLS);
      in_last = emit && (position == SYMBOLS - 1);
      in_data = {10'(block_number), 10'(position)};
      if (emit)
        position++;
    end
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_last = 1'b0;
    odd_pending = 1'b0;
    block_number++;
  endtask

  task automatic ready_low(input int cycles, input int delay);
    repeat (delay) @(posedge clk);
    #2;
    sym_ready = 1'b0;
    repeat (cycles) @(posedge clk);
    #2;
    sym_ready = 1'b1;
  endtask

  task automatic random_ready(input int percent, input int count);
    repeat (count) begin
      @(posedge clk);
      #2;
      sym_ready = ($urandom_range(99) < percent);
    end
    sym_ready = 1'b1;
  endtask

  // Four stalls in one block, each followed by enough ready cycles to drain the
  // FIFO. The first starts at the given offset from the block's first cycle.
  int stalls_dropped = 0;

  task automatic stall_sweep(input int cycles, input int offset);
    int drops_at_start;
    drops_at_start = drops;
    ready_low(cycles, offset);
    repeat (3) begin
      repeat (2) @(posedge clk);
      stalls_dropped += (drops != drops_at_start);
      drops_at_start = drops;
      ready_low(cycles, 118);
    end
    repeat (2) @(posedge clk);
    stalls_dropped += (drops != drops_at_start);
  endtask

  int cuts_before;
  int drops_before;

  initial begin
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // ready high
    send_block(64);
    send_block(64);
    if (drops != 0 || transfers != 2 * SYMBOLS)
      fail($sformatf("%0d transfers, %0d drops with ready high", transfers, drops));

    // ready low for 16 cycles at a block's first symbol and in mid-block
    fork
      send_block(64);
      ready_low(16, 1);
    join
    fork
      send_block(64);
      ready_low(16, 200);
    join
    fork
      send_block(64);
      begin
        ready_low(16, 100);
        ready_low(16, 120);
        ready_low(16, 250);
      end
    join
    if (drops != 0)
      fail("drops with ready low for 16 cycles");
    $display("ready low for 16 cycles: no drop, %0d transfers", transfers);

    // ready low for 16 cycles at every offset of the pair pattern
    for (int offset = 0; offset < 60; offset++)
      fork
        send_block(64);
        stall_sweep(16, offset);
      join
    $display("ready low for 16 cycles, 240 stalls: %0d drops, %0d stalls with a drop", drops, stalls_dropped);

    // ready low for 17 and 100 cycles
    lossless = 0;
    drops_before = drops;
    stalls_dropped = 0;
    for (int offset = 0; offset < 60; offset++)
      fork
        send_block(64);
        stall_sweep(17, offset);
      join
    $display("ready low for 17 cycles, 240 stalls: %0d drops, %0d stalls with a drop", drops - drops_before,
             stalls_dropped);
    if (stalls_dropped == 0)
      fail("no drop with ready low for 17 cycles at any offset");
    fork
      send_block(64);
      ready_low(17, 1);
    join
    fork
      send_block(64);
      ready_low(17, 200);
    join
    fork
      send_block(64);
      ready_low(100, 1);
    join
    fork
      send_block(64);
      ready_low(100, 300);
    join
    // ready low over the end of a block and into the next
    fork
      begin
        send_block(0);
        send_block(64);
      end
      ready_low(400, 330);
    join
    $display("ready low for 17 and 100 cycles: %0d drops", drops);
    if (drops == 0)
      fail("no drop with ready low for 100 cycles");

    // random ready, then back-to-back symbols with random ready
    fork
      repeat (3) send_block(64);
      random_ready(60, 1800);
    join
    back_to_back = 1'b1;
    fork
      repeat (3) send_block(0);
      random_ready(70, 1400);
    join
    back_to_back = 1'b0;
    repeat (40) @(posedge clk);
    if (drop_events != drops)
      fail($sformatf("%0d drop events for %0d drops", drop_events, drops));
    if (open_block)
      fail("block left open");

    // lane reset in mid-block cuts the block
    cuts_before = cut_events;
    fork
      send_block(64);
      begin
        repeat (150) @(posedge clk);
        #1;
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        if (sym_valid)
          fail("sym_valid high in the cycle after reset");
        repeat (10) @(posedge clk);
        #1;
        rst_n = 1'b1;
        open_block = 1'b0;
      end
    join
    if (cut_events != cuts_before + 1)
      fail("no block cut on a lane reset in mid-block");

    // restart flush in mid-block with ready low: the block is open at the port
    cuts_before = cut_events;
    fork
      send_block(64);
      begin
        repeat (100) @(posedge clk);
        #2;
        sym_ready = 1'b0;
        repeat (10) @(posedge clk);
        #1;
        flush_n = 1'b0;
        @(posedge clk);
        #1;
        if (sym_valid)
          fail("sym_valid high in the cycle after flush");
        repeat (4) @(posedge clk);
        #1;
        flush_n = 1'b1;
        sym_ready = 1'b1;
        open_block = 1'b0;
      end
    join
    if (cut_events != cuts_before + 1)
      fail("no block cut on a flush in mid-block");

    // reset in the cycle that transfers a block's first symbol
    fork
      send_block(64);
      begin
        @(posedge sym_valid);
        #1;
        cuts_before = cut_events;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        open_block = 1'b0;
        if (cut_events != cuts_before + 1)
          fail("no block cut when the first symbol leaves in the reset cycle");
      end
    join

    // reset between blocks is not a cut
    send_block(64);
    repeat (20) @(posedge clk);
    cuts_before = cut_events;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (cut_events != cuts_before)
      fail("block cut between blocks");

    // a block whose symbols were all held cuts_before the cut is not open
    fork
      send_block(64);
      begin
        #2;
        sym_ready = 1'b0;
        repeat (50) @(posedge clk);
        #1;
        cuts_before = cut_events;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        sym_ready = 1'b1;
      end
    join
    if (cut_events != cuts_before)
      fail("block cut although no symbol had been delivered");
    repeat (20) @(posedge clk);

    $display("%0d transfers, %0d drops, %0d cut events", transfers, drops, cut_events);
    if (errors == 0)
      $display("PASS out_fifo_tb");
    else
      $display("FAIL out_fifo_tb (%0d errors)", errors);
    $finish;
  end

endmodule
