module sym_monitor
  import fde_tb_pkg::*;
(
  input  int          lane,
  input  real         core_period_ns,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        armed,           // first chip reset has been released
  input  logic        sym_valid,
  input  logic        sym_ready,
  input  logic        sym_last,
  input  logic [19:0] sym_data,
  input  logic [1:0]  mode,            // CHECK mode from events.txt
  input  logic        held,            // lane disabled or in lane reset, as last written
  input  int          cut_count,       // disable or lane reset requests
  input  int          restart_count,   // capture restart requests
  input  int          lines_driven,
  input  int          start_count,     // last START_COUNT written
  input  int          swap_block,      // last SWAP_BLOCK written
  input  logic        figures,
  input  logic        finish,
  output int          errors,
  output int          symbols,
  output int          blocks,
  output int          figure_blocks,
  output real         latency_max,     // clk_core cycles
  output real         sustained_msps
);

  localparam int PRINT_LIMIT = 20;
  localparam longint LOSS_WINDOW = 1400;  // cycles after a long stall in which a short block is accepted
  localparam longint CUT_WINDOW = 64;

  logic [20:0] expected [$];
  int          position;
  int          matched;
  int          latency_from;      // first block number whose figures count
  int          block0_status;
  int          block0_line;       // ADC line of sample 0 of block 0
  int          first_block;       // block number of the first delivered block
  real         edge_times [$];
  real         first_valid_times [$];
  real         mean_times [$];
  real         figure_lines [$];   // blocks that count for the figures
  real         figure_means [$];
  real         time_sum;

  longint      cycle;
  int          reset_cycles;
  int          held_cycles;
  int          low_streak;
  int          stall_cycles;
  longint      loss_until;
  longint      cut_cycle;
  int          cut_seen;
  int          restart_seen;
  int          block_length;
  bit          in_step;          // block accounting knows where the current block started
  bit          awaiting_first;
  bit          figures_disturbed;
  logic        previous_valid;
  logic        previous_ready;
  logic        previous_last;
  logic [19:0] previous_data;

  task automatic fail(string text, bit always_print = 0);
    if (errors < PRINT_LIMIT || always_print)
      $display("ERROR %0.3f ns lane %0d: %s", $realtime, lane, text);
    else if (errors == PRINT_LIMIT)
      $display("ERROR %0.3f ns lane %0d: further errors of this lane are counted but not printed", $realtime, lane);
    errors++;
  endtask

  // EXPECTED SYMBOLS AND BLOCK TABLE

  task automatic load_expected();
    int          fd;
    int          number;
    bit          gap;
    string       line;
    string       path;
    logic [63:0] value;
    path = case_file($sformatf("expect%0d.hex", lane));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    number = 0;
    gap = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      number++;
      if (token_count(line) == 0) begin
        gap = 1;
        continue;
      end
      if (gap || token_count(line) != 1 || !hex_fits(token(line, 0), 64'h1fffff)) begin
        fail($sformatf("%s line %0d does not parse", path, number));
        break;
      end
      value = hex_of(token(line, 0));
      expected.push_back(value[20:0]);
    end
    $fclose(fd);
  endtask

  task automatic load_block_table();
    if (param_status("latency_from_block") < 0)
      fail("params.txt latency_from_block does not parse");
    latency_from = int'(param_value("latency_from_block"));
    block0_status = param_status($sformatf("block0_line_%0d", lane));
    if (block0_status < 0)
      fail($sformatf("params.txt block0_line_%0d does not parse", lane));
    block0_line = int'(param_value($sformatf("block0_line_%0d", lane)));
  endtask

  initial begin
    errors = 0;
    symbols = 0;
    blocks = 0;
    figure_blocks = 0;
    latency_max = 0.0;
    sustained_msps = 0.0;
    position = 0;
    matched = 0;
    cycle = 0;
    reset_cycles = 0;
    held_cycles = 0;
    low_streak = 0;
    stall_cycles = 0;
    loss_until = 0;
    cut_cycle = -CUT_WINDOW;
    cut_seen = 0;
    restart_seen = 0;
    block_length = 0;
    time_sum = 0.0;
    in_step = 1;
    awaiting_first = 1;
    figures_disturbed = 0;
    first_block = -1;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_last = 1'b0;
    previous_data = '0;
    #1;
    load_expected();
    load_block_table();
  end

  // Edge times of every ADC line, for the latency figure.
  always @(lines_driven)
    while (edge_times.size() < lines_driven)
      edge_times.push_back($realtime);

  // TRANSFER CHECKS

  task automatic compare(logic [20:0] got);
    int          search;
    logic [20:0] line_value;
    case (mode)
      CHECK_EXACT: begin
        if (position >= expected.size())
          fail($sformatf("symbol %0d got %06h beyond the %0d expected lines", symbols, got, expected.size()));
        else if (got !== expected[position])
          fail($sformatf("symbol %0d (line %0d) expected %06h got %06h", symbols, position, expected[position], got));
        position++;
      end
      CHECK_COUNT: begin
        if (position >= expected.size())
          fail($sformatf("symbol %0d beyond the %0d expected lines", symbols, expected.size()));
        else begin
          line_value = expected[position];
          if (got[20] !== line_value[20])
            fail($sformatf("symbol %0d (line %0d) sym_last expected %0d got %0d", symbols, position, line_value[20], got[20]));
        end
        position++;
      end
      CHECK_SUBSEQ: begin
        search = position;
        while (search < expected.size() && expected[search] !== got)
          search++;
        if (search >= expected.size())
          fail($sformatf("symbol %0d got %06h, found in no line from %0d on", symbols, got, position));
        else begin
          position = search + 1;
          matched++;
        end
      end
      default: ;
    endcase
  endtask

  // Drops are allowed only after ready was low for more than 16 cycles, and a cut
  // leaves the block accounting out of step until the next sym_last.
  task automatic account(logic last, real transfer_time);
    block_length++;
    time_sum += transfer_time;
    if (last) begin
      if (in_step && block_length != BLOCK_SYMBOLS && low_streak <= 16 && cycle > loss_until)
        fail($sformatf("block %0d ends with sym_last after %0d symbols", blocks, block_length));
      mean_times.push_back(time_sum / block_length);
      blocks++;
      block_length = 0;
      time_sum = 0.0;
      in_step = 1;
      awaiting_first = 1;
    end
    else if (in_step && block_length == BLOCK_SYMBOLS) begin
      fail($sformatf("symbol %0d of block %0d has no sym_last", BLOCK_SYMBOLS, blocks));
      in_step = 0;
    end
  endtask

  task automatic resync();
    in_step = 0;
    block_length = 0;
    time_sum = 0.0;
    figures_disturbed = 1;
  endtask

  // Outputs change after the rising edge and bench inputs a quarter period after it,
  // so the values seen at the falling edge are those of the next rising edge.
  always @(negedge clk_core) begin
    cycle++;
    if (armed === 1'b1) begin
      reset_cycles = rst_n === 1'b1 ? 0 : reset_cycles + 1;
      held_cycles = held === 1'b1 ? held_cycles + 1 : 0;
      if (reset_cycles == 1)
        resync();
      if (reset_cycles > 0)
        cut_cycle = cycle;
      if (cut_count != cut_seen) begin
        cut_seen = cut_count;
        cut_cycle = cycle;
        resync();
      end
      if (restart_count != restart_seen) begin
        restart_seen = restart_count;
        resync();
      end

      if ($isunknown(sym_valid))
        fail("sym_valid is unknown");
      else if (sym_valid && ($isunknown(sym_last) || $isunknown(sym_data)))
        fail("sym_last or sym_data unknown while sym_valid is high");
      if (sym_valid === 1'b1 && (reset_cycles > 16 || held_cycles > 16))
        fail("sym_valid high while the lane is held in reset");

      if (previous_valid === 1'b1 && previous_ready !== 1'b1) begin
        if (sym_valid !== 1'b1) begin
          if (held !== 1'b1 && cycle - cut_cycle > CUT_WINDOW)
            fail("sym_valid fell without a transfer");
        end
        else if (sym_data !== previous_data || sym_last !== previous_last)
          fail($sformatf("symbol changed from %06h to %06h while sym_ready was low", {previous_last, previous_data}, {sym_last, sym_data}));
      end

      if (sym_ready === 1'b1) begin
        if (low_streak > 16)
          loss_until = cycle + LOSS_WINDOW;
        low_streak = 0;
      end
      else begin
        low_streak++;
        stall_cycles++;
      end

      if (awaiting_first && sym_valid === 1'b1) begin
        first_valid_times.push_back($realtime - core_period_ns / 2.0);
        awaiting_first = 0;
      end

      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        if (first_block < 0) begin
          first_block = swap_block + 1;
          if (block0_status != 1)
            block0_line = 4 + start_count;
        end
        compare({sym_last, sym_data});
        symbols++;
        account(sym_last, $realtime + core_period_ns / 2.0);
      end
    end
    previous_valid = sym_valid;
    previous_ready = sym_ready;
    previous_last = sym_last;
    previous_data = sym_data;
  end

  // END OF RUN

  // ADC line that carries sample 511 of a block, from the case's table if it has one.
  function automatic int end_line(int block);
    string key;
    key = $sformatf("block_end_line_%0d_%0d", lane, block);
    if (param_status(key) == 1)
      return int'(param_value(key));
    return block0_line + BLOCK_SAMPLES * block + BLOCK_SAMPLES - 1;
  endfunction

  // Latency runs from the fclk edge that carries sample 511 of a block to the
  // clk_core edge that launches the block's first sym_valid. Throughput comes from
  // the least-squares slope of each block's mean transfer time against the ADC line
  // of its sample 511. The mean over 448 symbols removes most of the clock-crossing
  // jitter, which would otherwise be close to the margin above 880 Msps.
  task automatic measure();
    int  number;
    int  line;
    real latency;
    real mean_x;
    real mean_y;
    real sum_xx;
    real sum_xy;
    if (figures_disturbed)
      fail("a reset, disable or restart took place, so the figures do not apply", 1);
    for (int block = 0; block < blocks; block++) begin
      number = first_block + block;
      if (number < latency_from)
        continue;
      line = end_line(number);
      if (line < 0 || line >= edge_times.size()) begin
        fail($sformatf("block %0d ends at ADC line %0d, which was not driven", number, line), 1);
        continue;
      end
      if (line + BLOCK_SAMPLES - 1 < edge_times.size() && first_valid_times[block] <= edge_times[line + BLOCK_SAMPLES - 1])
        fail($sformatf("block %0d shows sym_valid before sample 510 of the next block reached the pins, so its end line %0d is wrong", number, line), 1);
      latency = (first_valid_times[block] - edge_times[line]) / core_period_ns;
      if (latency > latency_max)
        latency_max = latency;
      figure_lines.push_back(real'(line));
      figure_means.push_back(mean_times[block]);
    end
    figure_blocks = figure_lines.size();
    if (figure_lines.size() < 2) begin
      fail($sformatf("%0d blocks from block %0d on, too few for the figures", figure_lines.size(), latency_from), 1);
      return;
    end

    mean_x = 0.0;
    mean_y = 0.0;
    foreach (figure_lines[index]) begin
      mean_x += figure_lines[index] / figure_lines.size();
      mean_y += figure_means[index] / figure_lines.size();
    end
    sum_xx = 0.0;
    sum_xy = 0.0;
    foreach (figure_lines[index]) begin
      sum_xx += (figure_lines[index] - mean_x) * (figure_lines[index] - mean_x);
      sum_xy += (figure_lines[index] - mean_x) * (figure_means[index] - mean_y);
    end
    sustained_msps = sum_xy > 0.0 ? 1000.0 * sum_xx / sum_xy : 0.0;
  endtask

  always @(posedge finish) begin
    if (mode == CHECK_EXACT || mode == CHECK_COUNT) begin
      if (position != expected.size())
        fail($sformatf("%0d of %0d expected lines consumed", position, expected.size()), 1);
    end
    else if (mode == CHECK_SUBSEQ) begin
      if (matched == 0 && position < expected.size())
        fail("no symbol delivered in subseq mode", 1);
    end
    if (figures && lines_driven > 0)
      measure();
    $display("lane %0d: %0d symbols, %0d blocks, %0d of %0d expected lines consumed, sym_ready low in %0d cycles", lane, symbols, blocks, position, expected.size(), stall_cycles);
  end

endmodule
