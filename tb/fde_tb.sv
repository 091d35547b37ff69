module fde_tb;
  import fde_tb_pkg::*;

  localparam int POWER_UP_CYCLES = 16;   // rst_n high before the first reset
  localparam int RESET_CYCLES = 16;
  localparam int START_DELAY = 128;      // clk_core cycles from reset release to time 0
  localparam int CFG_TIMEOUT = 10000;    // clk_core cycles
  localparam real LATENCY_LIMIT = 700.0;
  localparam real THROUGHPUT_GOAL = 880.0;

  // DUT PORTS

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  wire         scan_clk;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [51:0] scan_in = '0;
  wire  [51:0] scan_out;

  logic        cfg_valid = 1'b0;
  logic        cfg_last = 1'b0;
  logic [31:0] cfg_data = '0;
  wire         cfg_ready;
  wire         sts_valid;
  wire         sts_last;
  wire  [31:0] sts_data;
  logic        sts_ready = 1'b1;

  wire  [7:0]  adc_fclk;
  wire  [7:0]  fclk_pin;
  wire  [15:0] adc_data [LANES];
  wire  [7:0]  sym_valid;
  wire  [7:0]  sym_ready;
  wire  [7:0]  sym_last;
  wire  [19:0] sym_data [LANES];

  fde_top dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .adc0_fclk   (fclk_pin[0]),
    .adc0_data   (adc_data[0]),
    .adc1_fclk   (fclk_pin[1]),
    .adc1_data   (adc_data[1]),
    .adc2_fclk   (fclk_pin[2]),
    .adc2_data   (adc_data[2]),
    .adc3_fclk   (fclk_pin[3]),
    .adc3_data   (adc_data[3]),
    .adc4_fclk   (fclk_pin[4]),
    .adc4_data   (adc_data[4]),
    .adc5_fclk   (fclk_pin[5]),
    .adc5_data   (adc_data[5]),
    .adc6_fclk   (fclk_pin[6]),
    .adc6_data   (adc_data[6]),
    .adc7_fclk   (fclk_pin[7]),
    .adc7_data   (adc_data[7]),
    .sym0_valid  (sym_valid[0]),
    .sym0_ready  (sym_ready[0]),
    .sym0_last   (sym_last[0]),
    .sym0_data   (sym_data[0]),
    .sym1_valid  (sym_valid[1]),
    .sym1_ready  (sym_ready[1]),
    .sym1_last   (sym_last[1]),
    .sym1_data   (sym_data[1]),
    .sym2_valid  (sym_valid[2]),
    .sym2_ready  (sym_ready[2]),
    .sym2_last   (sym_last[2]),
    .sym2_data   (sym_data[2]),
    .sym3_valid  (sym_valid[3]),
    .sym3_ready  (sym_ready[3]),
    .sym3_last   (sym_last[3]),
    .sym3_data   (sym_data[3]),
    .sym4_valid  (sym_valid[4]),
    .sym4_ready  (sym_ready[4]),
    .sym4_last   (sym_last[4]),
    .sym4_data   (sym_data[4]),
    .sym5_valid  (sym_valid[5]),
    .sym5_ready  (sym_ready[5]),
    .sym5_last   (sym_last[5]),
    .sym5_data   (sym_data[5]),
    .sym6_valid  (sym_valid[6]),
    .sym6_ready  (sym_ready[6]),
    .sym6_last   (sym_last[6]),
    .sym6_data   (sym_data[6]),
    .sym7_valid  (sym_valid[7]),
    .sym7_ready  (sym_ready[7]),
    .sym7_last   (sym_last[7]),
    .sym7_data   (sym_data[7]),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_last    (cfg_last),
    .cfg_data    (cfg_data),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_last    (sts_last),
    .sts_data    (sts_data),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS

  string test;
  real   core_period_ns;
  real   drive_delay;
  real   time_zero;
  bit    random_ready;
  bit    sts_stall;
  bit    figures;
  int    seed;
  real   watchdog_us;

  // RANDOM NUMBERS

  // Own xorshift generators keep the pattern the same in every simulator.
  int unsigned random_state [LANES + 1];

  function automatic int unsigned next_random(int index);
    int unsigned state;
    state = random_state[index];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[index] = state;
    return state;
  endfunction

  task automatic read_settings();
    test = test_name();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 20.0;
    random_ready = $test$plusargs("random_ready") || test == "random_ready" || readme_says("RANDOM_READY");
    sts_stall = $test$plusargs("sts_stall") || test == "config";
    figures = $test$plusargs("figures") || test == "workload" || test == "phases";
    drive_delay = core_period_ns / 4.0;
    time_zero = (POWER_UP_CYCLES + RESET_CYCLES + START_DELAY) * core_period_ns;
    for (int index = 0; index <= LANES; index++)
      random_state[index] = 32'h9e3779b9 ^ (seed * 8 + index + 1);
  endtask

  // CLOCKS

  task automatic run_core_clock();
    real next_edge;
    next_edge = core_period_ns / 2.0;
    forever begin
      wait_until(next_edge);
      clk_core = ~clk_core;
      next_edge = next_edge + core_period_ns / 2.0;
    end
  endtask

  task automatic wait_until(real moment);
    real delay;
    delay = moment - $realtime;
    if (delay > 0.0)
      #delay;
  endtask

  // Bench inputs change a quarter period after the rising edge.
  task automatic drive_slot();
    @(posedge clk_core);
    #drive_delay;
  endtask

  // TEST MODE
  // scan_clk takes clk_core's waveform before test_mode rises, so the clock root
  // switches between equal clocks and the bench keeps its clk_core timing. Every
  // fclk pin is then held high, so only the clk_core branch can clock a lane's
  // capture side.
  logic scan_clk_free = 1'b0;
  logic scan_follows_core = 1'b0;
  logic fclk_high = 1'b0;

  always #5.0 scan_clk_free = ~scan_clk_free;

  assign scan_clk = scan_follows_core ? clk_core : scan_clk_free;
  assign fclk_pin = fclk_high ? 8'hff : adc_fclk;

  task automatic set_test_mode(bit on);
    drive_slot();
    if (on) begin
      scan_follows_core = 1'b1;
      drive_slot();
      test_mode = 1'b1;
      fclk_high = 1'b1;
    end
    else begin
      test_mode = 1'b0;
      fclk_high = 1'b0;
      drive_slot();
      scan_follows_core = 1'b0;
    end
  endtask

  // LANE STATE AS WRITTEN BY THE EVENTS

  logic        start = 1'b0;
  logic        armed = 1'b0;
  logic        finish = 1'b0;
  logic [7:0]  fclk_run = '1;
  logic [7:0]  fclk_park_high = '0;
  logic [1:0]  check_mode [LANES];
  int          ready_request [LANES];
  int          ready_cycles [LANES];
  logic [7:0]  lane_enable = '0;
  logic [7:0]  lane_reset = '0;
  logic [7:0]  lane_held = '1;
  int          cut_count [LANES];
  int          restart_count [LANES];
  int          start_count [LANES];
  int          swap_block [LANES];
  int          bench_errors = 0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      check_mode[lane] = CHECK_EXACT;
      ready_request[lane] = 0;
      ready_cycles[lane] = 0;
      cut_count[lane] = 0;
      restart_count[lane] = 0;
      start_count[lane] = 0;
      swap_block[lane] = 0;
    end

  task automatic fail(string text);
    $display("ERROR %0.3f ns: %s", $realtime, text);
    bench_errors++;
  endtask

  function automatic bit lane_is_held(int lane);
    return lane_enable[lane] !== 1'b1 || lane_reset[lane] === 1'b1;
  endfunction

  // A disable or lane reset cuts the block at the port, so the monitor is told when
  // the request is issued. The held level follows the response.
  task automatic note_write_issued(logic [15:0] address, logic [31:0] value);
    for (int lane = 0; lane < LANES; lane++) begin
      if (address == 16'h0001 && !lane_is_held(lane) && value[lane] !== 1'b1)
        cut_count[lane]++;
      if (address == 16'h0002 && !lane_is_held(lane) && value[lane] === 1'b1)
        cut_count[lane]++;
      if (address == 16'h0003 && !lane_is_held(lane) && value[lane] === 1'b1)
        restart_count[lane]++;
    end
  endtask

  task automatic note_write_done(logic [15:0] address, logic [31:0] value);
    if (address == 16'h0001)
      lane_enable = value[7:0];
    if (address == 16'h0002)
      lane_reset = value[7:0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (address == 16'(16'h0100 + 16'h0010 * lane))
        start_count[lane] = int'(value[23:0]);
      if (address == 16'(16'h0108 + 16'h0010 * lane))
        swap_block[lane] = int'(value[15:0]);
      lane_held[lane] = lane_is_held(lane);
    end
  endtask

  // CONFIGURATION MASTER

  logic [31:0] packet_words [16];
  int          packet_length;
  logic [31:0] packet_expect;
  logic [31:0] packet_mask;
  string       packet_text;
  bit          cfg_busy = 0;

  task automatic cfg_run();
    int          waited;
    bit          taken;
    bit          write;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] response;
    address = packet_words[0][15:0];
    value = packet_words[1];
    write = packet_length == 2 && packet_words[0][31] && packet_words[0][30:16] == '0;
    if (write)
      note_write_issued(address, value);
    taken = 0;
    drive_slot();
    for (int word = 0; word < packet_length; word++) begin
      cfg_valid = 1'b1;
      cfg_data = packet_words[word];
      cfg_last = word == packet_length - 1;
      waited = 0;
      do begin
        @(negedge clk_core);
        waited++;
        if (taken && rst_n !== 1'b1) begin
          fail({packet_text, ": request cut by chip reset"});
          waited = CFG_TIMEOUT + 1;
        end
        if (waited > CFG_TIMEOUT) begin
          if (rst_n === 1'b1)
            fail($sformatf("%s: word %0d not accepted in %0d cycles", packet_text, word, CFG_TIMEOUT));
          cfg_valid = 1'b0;
          cfg_last = 1'b0;
          cfg_busy = 0;
          return;
        end
      end while (cfg_ready !== 1'b1 || rst_n !== 1'b1);
      taken = 1;
      drive_slot();
    end
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = '0;

    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (rst_n !== 1'b1 || waited > CFG_TIMEOUT) begin
        fail({packet_text, rst_n !== 1'b1 ? ": response cut by chip reset" : ": no response"});
        cfg_busy = 0;
        return;
      end
    end while (sts_valid !== 1'b1 || sts_ready !== 1'b1);
    response = sts_data;
    if ((response & packet_mask) !== (packet_expect & packet_mask))
      fail($sformatf("%s: response %08h, expected %08h under mask %08h", packet_text, response, packet_expect, packet_mask));
    else if (write)
      note_write_done(address, value);
    @(posedge clk_core);
    cfg_busy = 0;
  endtask

  always begin
    drive_slot();
    if (sts_stall)
      sts_ready = next_random(0) % 4 != 0;
    else
      sts_ready = 1'b1;
  end

  // CHIP RESET

  int reset_request = 0;
  int reset_length = 0;

  always begin
    int seen;
    int cycles;
    seen = reset_request;
    wait (reset_request != seen);
    cycles = reset_length;
    chip_reset(cycles);
  end

  task automatic chip_reset(int cycles);
    drive_slot();
    $display("RST %0.3f ns: rst_n low for %0d cycles", $realtime, cycles);
    rst_n = 1'b0;
    lane_enable = '0;
    lane_reset = '0;
    lane_held = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      start_count[lane] = 0;
      swap_block[lane] = 0;
    end
    repeat (cycles)
      @(posedge clk_core);
    #drive_delay;
    rst_n = 1'b1;
  endtask

  // EVENTS

  real   event_times [$];
  string event_lines [$];
  int    event_numbers [$];
  real   last_event_time;

  function automatic bit is_lane(string text);
    return hex_fits(text, 64'(LANES - 1));
  endfunction

  // Returns an empty string for a well-formed event, else the reason.
  function automatic string event_problem(string line);
    string op;
    string mode;
    string text;
    int    count;
    int    words;
    count = token_count(line);
    op = token(line, 1);
    text = token(line, 0);
    if (!is_number(text) || text.atoreal() < 0.0)
      return "time does not parse";
    if (op == "W") begin
      if (count != 4 || !hex_fits(token(line, 2), 64'hffff) || !hex_fits(token(line, 3), 64'hffffffff))
        return "W needs an address and a data word";
    end
    else if (op == "R") begin
      if (count != 5 || !hex_fits(token(line, 2), 64'hffff) || !hex_fits(token(line, 3), 64'hffffffff) || !hex_fits(token(line, 4), 64'hffffffff))
        return "R needs an address, an expected value and a mask";
    end
    else if (op == "PKT") begin
      words = hex_fits(token(line, 2), 64'h10) ? int'(hex_of(token(line, 2))) : 0;
      if (words == 0 || count != 4 + words)
        return "PKT needs a word count of 1 to 16, the words and the expected response";
      for (int index = 3; index < count; index++)
        if (!hex_fits(token(line, index), 64'hffffffff))
          return "PKT word does not parse";
    end
    else if (op == "FSTOP") begin
      if (!(count == 3 || count == 4 && token(line, 3) == "high") || !is_lane(token(line, 2)))
        return "FSTOP needs a lane and may end with high";
    end
    else if (op == "FSTART") begin
      if (count != 3 || !is_lane(token(line, 2)))
        return "FSTART needs a lane";
    end
    else if (op == "RDY") begin
      if (count != 4 || !is_lane(token(line, 2)) || !is_decimal(token(line, 3)))
        return "RDY needs a lane and a decimal cycle count";
    end
    else if (op == "RST") begin
      text = token(line, 2);
      if (count != 3 || !is_decimal(text) || text.atoi() < 1)
        return "RST needs a decimal cycle count";
    end
    else if (op == "TEST") begin
      text = token(line, 2);
      if (count != 3 || !(text == "0" || text == "1"))
        return "TEST needs 0 or 1";
    end
    else if (op == "MARK") begin
      if (count < 3 || !is_lane(token(line, 2)))
        return "MARK needs a lane";
    end
    else if (op == "CHECK") begin
      mode = token(line, 3);
      if (count != 4 || !is_lane(token(line, 2)) || !(mode == "exact" || mode == "subseq" || mode == "count" || mode == "none"))
        return "CHECK needs a lane and one of exact, subseq, count, none";
    end
    else if (op == "END") begin
      if (count != 2)
        return "END takes no argument";
    end
    else
      return {"unknown op ", op};
    return "";
  endfunction

  task automatic load_events();
    int    fd;
    int    number;
    bit    ended;
    real   moment;
    string line;
    string path;
    string problem;
    path = case_file("events.txt");
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    number = 0;
    ended = 0;
    last_event_time = 0.0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      number++;
      if (is_comment(line))
        continue;
      problem = event_problem(line);
      if (problem != "") begin
        fail($sformatf("%s line %0d: %s", path, number, problem));
        continue;
      end
      problem = token(line, 0);
      moment = problem.atoreal();
      if (token(line, 1) == "END")
        ended = 1;
      if (moment > last_event_time)
        last_event_time = moment;
      event_times.push_back(moment);
      event_lines.push_back(line);
      event_numbers.push_back(number);
    end
    $fclose(fd);
    if (!ended)
      fail({path, " has no END"});
  endtask

  function automatic logic [31:0] hex_token(string line, int index);
    logic [63:0] value;
    value = hex_of(token(line, index));
    return value[31:0];
  endfunction

  function automatic int lane_of(string line);
    return is_lane(token(line, 2)) ? int'(hex_of(token(line, 2))) : 0;
  endfunction

  function automatic int decimal_token(string line, int index);
    string text;
    text = token(line, index);
    return text.atoi();
  endfunction

  task automatic start_packet(string line);
    string op;
    op = token(line, 1);
    wait (cfg_busy == 0);
    packet_text = rest_of_line(line, 0);
    packet_mask = '1;
    if (op == "W") begin
      packet_length = 2;
      packet_words[0] = 32'h8000_0000 | hex_token(line, 2);
      packet_words[1] = hex_token(line, 3);
      packet_expect = 32'h8000_0000 | hex_token(line, 2);
    end
    else if (op == "R") begin
      packet_length = 1;
      packet_words[0] = hex_token(line, 2);
      packet_expect = hex_token(line, 3);
      packet_mask = hex_token(line, 4);
    end
    else begin
      packet_length = int'(hex_token(line, 2));
      for (int word = 0; word < packet_length; word++)
        packet_words[word] = hex_token(line, 3 + word);
      packet_expect = hex_token(line, 3 + packet_length);
    end
    cfg_busy = 1;
    fork
      cfg_run();
    join_none
  endtask

  task automatic play();
    string op;
    string line;
    string mode;
    int    lane;
    for (int index = 0; index < event_lines.size(); index++) begin
      line = event_lines[index];
      op = token(line, 1);
      wait_until(time_zero + event_times[index]);
      lane = lane_of(line);
      if (op == "W" || op == "R" || op == "PKT")
        start_packet(line);
      else if (op == "FSTOP") begin
        fclk_park_high[lane] = token(line, 3) == "high";
        fclk_run[lane] = 1'b0;
      end
      else if (op == "FSTART")
        fclk_run[lane] = 1'b1;
      else if (op == "RDY") begin
        ready_cycles[lane] = decimal_token(line, 3);
        ready_request[lane]++;
      end
      else if (op == "RST") begin
        reset_length = decimal_token(line, 2);
        reset_request++;
      end
      else if (op == "TEST") begin
        wait (cfg_busy == 0);
        set_test_mode(token(line, 2) == "1");
      end
      else if (op == "MARK")
        $display("MARK %0.3f ns lane %0d: %s", $realtime, lane, rest_of_line(line, 3));
      else if (op == "CHECK") begin
        mode = token(line, 3);
        check_mode[lane] = mode == "subseq" ? CHECK_SUBSEQ : mode == "count" ? CHECK_COUNT : mode == "none" ? CHECK_NONE : CHECK_EXACT;
      end
      else if (op == "END") begin
        wait (cfg_busy == 0);
        return;
      end
    end
  endtask

  // LANES

  int  adc_errors [LANES];
  int  lines_driven [LANES];
  int  lane_errors [LANES];
  int  lane_symbols [LANES];
  int  lane_blocks [LANES];
  int  figure_blocks [LANES];
  real latency_max [LANES];
  real sustained_msps [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int LANE = k;
    logic ready = 1'b1;
    int   request_seen = 0;
    int   low_left = 0;
    int   burst_left = 0;
    int   burst_length = 0;
    int   gap_left = 0;

    adc_driver u_adc (
      .lane         (LANE),
      .start        (start),
      .time_zero    (time_zero),
      .run          (fclk_run[LANE]),
      .park_high    (fclk_park_high[LANE]),
      .fclk         (adc_fclk[LANE]),
      .data         (adc_data[LANE]),
      .lines_driven (lines_driven[LANE]),
      .errors       (adc_errors[LANE])
    );

    sym_monitor u_monitor (
      .lane           (LANE),
      .core_period_ns (core_period_ns),
      .clk_core       (clk_core),
      .rst_n          (rst_n),
      .armed          (armed),
      .sym_valid      (sym_valid[LANE]),
      .sym_ready      (sym_ready[LANE]),
      .sym_last       (sym_last[LANE]),
      .sym_data       (sym_data[LANE]),
      .mode           (check_mode[LANE]),
      .held           (lane_held[LANE]),
      .cut_count      (cut_count[LANE]),
      .restart_count  (restart_count[LANE]),
      .lines_driven   (lines_driven[LANE]),
      .start_count    (start_count[LANE]),
      .swap_block     (swap_block[LANE]),
      .figures        (figures),
      .finish         (finish),
      .errors         (lane_errors[LANE]),
      .symbols        (lane_symbols[LANE]),
      .blocks         (lane_blocks[LANE]),
      .figure_blocks  (figure_blocks[LANE]),
      .latency_max    (latency_max[LANE]),
      .sustained_msps (sustained_msps[LANE])
    );

    assign sym_ready[LANE] = ready;

    // Random stalls last 1 to 16 cycles and are followed by at least eight times
    // as many ready cycles, so the output FIFO drains between them.
    always begin
      drive_slot();
      if (ready_request[LANE] != request_seen) begin
        request_seen = ready_request[LANE];
        low_left = ready_cycles[LANE];
        burst_left = 0;
      end
      if (low_left > 0) begin
        ready = 1'b0;
        low_left--;
        gap_left = 128;
      end
      else if (!random_ready)
        ready = 1'b1;
      else if (gap_left > 0) begin
        ready = 1'b1;
        gap_left--;
      end
      else begin
        if (burst_left == 0) begin
          burst_length = 1 + int'(next_random(LANE + 1) % 16);
          burst_left = burst_length;
        end
        ready = 1'b0;
        burst_left--;
        if (burst_left == 0)
          gap_left = 8 * burst_length + int'(next_random(LANE + 1) % 64);
      end
    end
  end

  int cfg_errors;
  int cfg_requests;
  int cfg_responses;

  cfg_monitor u_cfg_monitor (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .armed     (armed),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_last  (cfg_last),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .sts_last  (sts_last),
    .sts_data  (sts_data),
    .finish    (finish),
    .errors    (cfg_errors),
    .requests  (cfg_requests),
    .responses (cfg_responses)
  );

  // RESULT

  function automatic int total_errors();
    int sum;
    sum = bench_errors + cfg_errors;
    for (int lane = 0; lane < LANES; lane++)
      sum += adc_errors[lane] + lane_errors[lane];
    return sum;
  endfunction

  task automatic report_figures();
    real latency;
    real sustained;
    int  lanes;
    latency = 0.0;
    sustained = 0.0;
    lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lines_driven[lane] == 0 || figure_blocks[lane] < 2)
        continue;
      $display("lane %0d: latency %0.1f cycles, %0.2f Msps over %0d blocks", lane, latency_max[lane], sustained_msps[lane], figure_blocks[lane]);
      if (lanes == 0 || latency_max[lane] > latency)
        latency = latency_max[lane];
      if (lanes == 0 || sustained_msps[lane] < sustained)
        sustained = sustained_msps[lane];
      lanes++;
    end
    if (lanes == 0) begin
      fail("no lane delivered enough blocks for the figures");
      return;
    end
    if (test == "workload") begin
      $display("FIGURE sustained_msps %0.2f", sustained);
      $display("FIGURE latency_cycles %0.1f", latency);
    end
    else
      $display("%s: sustained_msps %0.2f latency_cycles %0.1f", test, sustained, latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency %0.1f cycles exceeds %0.0f", latency, LATENCY_LIMIT));
    if (sustained < THROUGHPUT_GOAL)
      fail($sformatf("sustained rate %0.2f Msps is below %0.0f", sustained, THROUGHPUT_GOAL));
  endtask

  task automatic end_run();
    repeat (2)
      @(posedge clk_core);
    finish = 1'b1;
    #1;
    if (figures)
      report_figures();
    $display("cfg: %0d requests, %0d responses", cfg_requests, cfg_responses);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // MAIN SEQUENCE

  initial begin : main
    read_settings();
    fork
      run_core_clock();
    join_none
    $display("run %s, case %s, clk_core %0.3f ns, fclk %0.4f ns", test, case_dir(), core_period_ns, fclk_period_ns());
    $display("time 0 of events.txt is at %0.3f ns", time_zero);
    if (random_ready)
      $display("random sym_ready stalls, seed %0d", seed);
    load_events();
    if (!params_present())
      fail({"cannot open ", case_file("params.txt")});
    start = 1'b1;
    #2;
    if (total_errors() != 0) begin
      $display("BENCH FAIL: the case does not load");
      $finish;
    end

    // Hold rst_n high until the reset pipeline holds ones, so that its fall reaches
    // every fclk reset synchronizer as an edge. A two-state run that starts low
    // never clears them, where the silicon clears them by level.
    repeat (POWER_UP_CYCLES)
      @(posedge clk_core);
    #drive_delay;
    rst_n = 1'b0;

    repeat (RESET_CYCLES)
      @(posedge clk_core);
    #drive_delay;
    rst_n = 1'b1;
    armed = 1'b1;

    wait_until(time_zero);
    play();
    end_run();
  end

  initial begin : watchdog
    wait (start === 1'b1);
    #1;
    wait_until(time_zero + last_event_time + watchdog_us * 1000.0);
    $display("ERROR %0.3f ns: watchdog, END not reached", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
