`timescale 1ns/1ps
module four_state_reset_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real FCLK_PERIOD = 2.272;
  localparam real SCAN_PERIOD = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int KNOWN_AFTER_RELEASE = 0;    // cycles from the release of rst_n to the first X check
  localparam int SYMBOL_TIMEOUT = 20000;     // cycles from release to the first symbol of lane 0
  localparam int SYMBOLS_BEFORE_DISABLE = 100;
  localparam int DISABLED_CYCLES = 200;
  localparam int CYCLES_AFTER_ENABLE = 3000;
  localparam logic [23:0] START = 24'd1024;  // start count of every lane
  localparam int TRAFFIC_LANE = 0;
  localparam int IDLE_LANE = 7;              // disabled through reset
  localparam int STOPPED_WAIT = 100;         // cycles between steps with the fclks stopped

  // REGISTERS
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] LANE_ENABLE = 16'h0001;
  localparam logic [15:0] CAPTURE_RESTART = 16'h0003;
  localparam logic [15:0] START_COUNT = 16'h0;
  localparam logic [15:0] CE_ARM = 16'h7;
  localparam logic [15:0] SWAP_BLOCK = 16'h8;
  localparam logic [15:0] SWAP_ARM = 16'h9;
  localparam logic [15:0] STATUS = 16'hA;
  localparam logic [15:0] SAMPLE_COUNT = 16'hB;

  // DUT SIGNALS
  logic             clk_core = 1'b0;
  logic             scan_clk = 1'b0;
  logic [7:0]       fclk = '0;
  logic [7:0][15:0] adc_data = '0;
  logic [7:0]       sym_valid;
  logic [7:0]       sym_ready = '1;
  logic [7:0]       sym_last;
  logic [7:0][19:0] sym_data;
  logic             cfg_valid = 1'b0;
  logic             cfg_ready;
  logic             cfg_last = 1'b0;
  logic [31:0]      cfg_data = '0;
  logic             sts_valid;
  logic             sts_ready = 1'b1;
  logic             sts_last;
  logic [31:0]      sts_data;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [51:0]      scan_in = '0;
  logic [51:0]      scan_out;

  fde_top dut (
    .adc0_fclk  (fclk[0]),
    .adc0_data  (adc_data[0]),
    .adc1_fclk  (fclk[1]),
    .adc1_data  (adc_data[1]),
    .adc2_fclk  (fclk[2]),
    .adc2_data  (adc_data[2]),
    .adc3_fclk  (fclk[3]),
    .adc3_data  (adc_data[3]),
    .adc4_fclk  (fclk[4]),
    .adc4_data  (adc_data[4]),
    .adc5_fclk  (fclk[5]),
    .adc5_data  (adc_data[5]),
    .adc6_fclk  (fclk[6]),
    .adc6_data  (adc_data[6]),
    .adc7_fclk  (fclk[7]),
    .adc7_data  (adc_data[7]),
    .clk_core   (clk_core),
    .sym0_valid (sym_valid[0]),
    .sym0_ready (sym_ready[0]),
    .sym0_last  (sym_last[0]),
    .sym0_data  (sym_data[0]),
    .sym1_valid (sym_valid[1]),
    .sym1_ready (sym_ready[1]),
    .sym1_last  (sym_last[1]),
    .sym1_data  (sym_data[1]),
    .sym2_valid (sym_valid[2]),
    .sym2_ready (sym_ready[2]),
    .sym2_last  (sym_last[2]),
    .sym2_data  (sym_data[2]),
    .sym3_valid (sym_valid[3]),
    .sym3_ready (sym_ready[3]),
    .sym3_last  (sym_last[3]),
    .sym3_data  (sym_data[3]),
    .sym4_valid (sym_valid[4]),
    .sym4_ready (sym_ready[4]),
    .sym4_last  (sym_last[4]),
    .sym4_data  (sym_data[4]),
    .sym5_valid (sym_valid[5]),
    .sym5_ready (sym_ready[5]),
    .sym5_last  (sym_last[5]),
    .sym5_data  (sym_data[5]),
    .sym6_valid (sym_valid[6]),
    .sym6_ready (sym_ready[6]),
    .sym6_last  (sym_last[6]),
    .sym6_data  (sym_data[6]),
    .sym7_valid (sym_valid[7]),
    .sym7_ready (sym_ready[7]),
    .sym7_last  (sym_last[7]),
    .sym7_data  (sym_data[7]),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_last   (cfg_last),
    .cfg_data   (cfg_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_last   (sts_last),
    .sts_data   (sts_data),
    .rst_n      (rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // Every fclk runs from time 0 at a phase of its own, and the ADC words
  // change a quarter period before each edge. With +fclk_stopped no fclk
  // ever runs, so every fclk flop without an asynchronous reset stays unknown.
  for (genvar lane = 0; lane < 8; lane++) begin : g_adc
    initial begin
      int sample;
      sample = 0;
      #(0.29 * lane);
      if (!$test$plusargs("fclk_stopped")) forever begin
        #(FCLK_PERIOD / 4);
        adc_data[lane] = {8'(sample * 37 + lane), 8'(sample * 11 + 3 * lane)};
        sample++;
        #(FCLK_PERIOD / 4);
        fclk[lane] = !fclk[lane];
      end
    end
  end

  // CYCLE COUNT AND DEMAPPER
  // Inputs change a quarter period after the rising edge and outputs are
  // read at the falling edge.
  int cycle = 0;
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    #(CORE_PERIOD / 4);
    sym_ready <= (cycle % 7 == 3) ? 8'h00 : 8'hFF;
  end

  // X CHECK
  bit checking = 0;
  int unknown_count = 0;
  int symbols [8];
  bit disabled_window = 0;
  int valid_while_disabled = 0;

  task automatic unknown(string port);
    if (unknown_count < 10)
      $display("cycle %0d: %0s is unknown", cycle, port);
    unknown_count++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(sym_valid[lane]))
          unknown($sformatf("sym%0d_valid", lane));
        if ($isunknown(sym_last[lane]))
          unknown($sformatf("sym%0d_last", lane));
        if (sym_valid[lane] === 1'b1 && $isunknown(sym_data[lane]))
          unknown($sformatf("sym%0d_data", lane));
        if (sym_valid[lane] === 1'b1 && sym_ready[lane] === 1'b1)
          symbols[lane]++;
      end
      if ($isunknown(cfg_ready))
        unknown("cfg_ready");
      if ($isunknown(sts_valid))
        unknown("sts_valid");
      if ($isunknown(sts_last))
        unknown("sts_last");
      if (sts_valid === 1'b1 && $isunknown(sts_data))
        unknown("sts_data");
      if (disabled_window && sym_valid[TRAFFIC_LANE] !== 1'b0)
        valid_while_disabled++;
    end
  end

  // LANE DECISIONS WITH THE FCLKS STOPPED
  // Icarus takes the else branch of an if on an unknown condition, so a
  // register can stay known while the decision behind it is not. The
  // synchronized fclk values that the decisions read are checked as well.
  localparam int LANE_SIGNALS = 12;

  bit lane_checking = 0;
  int lane_unknown_count = 0;
  bit lane_unknown_seen [8][LANE_SIGNALS];

  task automatic lane_signal(int lane, int index, string name, bit is_unknown);
    if (is_unknown) begin
      if (!lane_unknown_seen[lane][index])
        $display("cycle %0d: u_lane%0d.%0s is unknown", cycle, lane, name);
      lane_unknown_seen[lane][index] = 1;
      lane_unknown_count++;
    end
  endtask

`define CHECK_LANE(number, path) \
  always @(negedge clk_core) \
    if (lane_checking) begin \
      lane_signal(number, 0, "u_control.restart_state", $isunknown(path.u_control.restart_state)); \
      lane_signal(number, 1, "u_control.restart_req", $isunknown(path.u_control.restart_req)); \
      lane_signal(number, 2, "u_control.flush_n", $isunknown(path.u_control.flush_n)); \
      lane_signal(number, 3, "u_control.ack_sync", $isunknown(path.u_control.ack_sync)); \
      lane_signal(number, 4, "u_control.start_toggle", $isunknown(path.u_control.start_toggle)); \
      lane_signal(number, 5, "u_control.load_busy", $isunknown(path.u_control.load_busy)); \
      lane_signal(number, 6, "u_control.load_pending", $isunknown(path.u_control.load_pending)); \
      lane_signal(number, 7, "u_control.count_running_sync", $isunknown(path.u_control.count_running_sync)); \
      lane_signal(number, 8, "u_control.sample_count", $isunknown(path.u_control.sample_count)); \
      lane_signal(number, 9, "u_fifo.write_pointer_zero", $isunknown(path.u_fifo.write_pointer_zero)); \
      lane_signal(number, 10, "u_fifo.pointers_aligned", $isunknown(path.u_fifo.pointers_aligned)); \
      lane_signal(number, 11, "u_fifo.empty", $isunknown(path.u_fifo.empty)); \
    end

  `CHECK_LANE(0, dut.u_lane0)
  `CHECK_LANE(1, dut.u_lane1)
  `CHECK_LANE(2, dut.u_lane2)
  `CHECK_LANE(3, dut.u_lane3)
  `CHECK_LANE(4, dut.u_lane4)
  `CHECK_LANE(5, dut.u_lane5)
  `CHECK_LANE(6, dut.u_lane6)
  `CHECK_LANE(7, dut.u_lane7)

`undef CHECK_LANE

  // CONFIGURATION MASTER
  logic [31:0] response;
  bit          response_seen = 0;

  always @(negedge clk_core) begin
    if (sts_valid === 1'b1) begin
      response = sts_data;
      response_seen = 1;
    end
  end

  task automatic send_word(input logic [31:0] word, input logic last);
    cfg_valid = 1'b1;
    cfg_data = word;
    cfg_last = last;
    for (int wait_cycles = 0; cfg_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 200) begin
        $display("FAIL four_state: cfg_ready low for 200 cycles from cycle %0d", cycle - 200);
        $finish;
      end
      @(negedge clk_core);
    end
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
  endtask

  task automatic request(input logic write, input logic [15:0] address, input logic [31:0] value,
                         output logic [31:0] answer);
    response_seen = 0;
    send_word({write, 15'd0, address}, !write);
    if (write)
      send_word(value, 1'b1);
    for (int wait_cycles = 0; !response_seen; wait_cycles++) begin
      if (wait_cycles > 200) begin
        $display("FAIL four_state: no response to the request for address 0x%04h", address);
        $finish;
      end
      @(negedge clk_core);
    end
    answer = response;
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
  endtask

  function automatic logic [15:0] lane_register(int lane, logic [15:0] offset);
    return 16'h0100 + 16'(16 * lane) + offset;
  endfunction

  // SEQUENCE WITH THE FCLKS STOPPED
  int count_reads_unknown = 0;

  task automatic read_sample_counts(string step);
    logic [31:0] answer;
    string       values;
    values = "";
    for (int lane = 0; lane < 8; lane++) begin
      request(1'b0, lane_register(lane, SAMPLE_COUNT), '0, answer);
      values = {values, $sformatf(" %0h", answer)};
      if ($isunknown(answer)) begin
        $display("cycle %0d: SAMPLE_COUNT of lane %0d is unknown", cycle, lane);
        count_reads_unknown++;
      end
    end
    $display("SAMPLE_COUNT %0s:%0s", step, values);
  endtask

  task automatic run_fclk_stopped();
    logic [31:0] answer;
    bit          failed;

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    $display("reset released at cycle %0d with every fclk stopped", cycle);
    checking = 1;
    lane_checking = 1;
    repeat (16) @(posedge clk_core);
    #(CORE_PERIOD / 4);

    request(1'b1, LANE_ENABLE, 32'hFF, answer);
    repeat (STOPPED_WAIT) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    read_sample_counts("after enable");

    request(1'b1, CAPTURE_RESTART, 32'hFF, answer);
    repeat (STOPPED_WAIT) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    for (int lane = 0; lane < 8; lane++)
      request(1'b1, lane_register(lane, START_COUNT), 32'(START), answer);
    repeat (STOPPED_WAIT) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    read_sample_counts("after restart and start count");

    // RESULT
    failed = 0;
    if (lane_unknown_count == 0 && count_reads_unknown == 0)
      $display("PASS four_state: no lane decision and no SAMPLE_COUNT read unknown with the fclks stopped, to cycle %0d",
               cycle);
    else begin
      $display("FAIL four_state: %0d unknown lane decision samples and %0d unknown SAMPLE_COUNT reads with the fclks stopped",
               lane_unknown_count, count_reads_unknown);
      failed = 1;
    end
    if (unknown_count == 0)
      $display("PASS four_state: no control output unknown with the fclks stopped, to cycle %0d", cycle);
    else begin
      $display("FAIL four_state: %0d unknown control output samples with the fclks stopped", unknown_count);
      failed = 1;
    end
    if (failed)
      $display("FAIL four_state_reset");
    else
      $display("PASS four_state_reset");
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] answer;
    logic [31:0] idle_status;
    bit          failed;

    if ($test$plusargs("fclk_stopped")) begin
      run_fclk_stopped();
      $finish;
    end

    // Chip reset with every clock running and every input known.
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    $display("reset released at cycle %0d", cycle);
    repeat (KNOWN_AFTER_RELEASE) @(posedge clk_core);
    checking = 1;
    repeat (16) @(posedge clk_core);
    #(CORE_PERIOD / 4);

    request(1'b0, ID, '0, answer);
    $display("ID reads %h", answer);

    // Every lane but the idle one comes up, and the traffic lane gets a
    // channel estimate at block 0 and a swap at block 2.
    request(1'b1, LANE_ENABLE, 32'hFF & ~(32'h1 << IDLE_LANE), answer);
    for (int lane = 0; lane < 8; lane++)
      if (lane != IDLE_LANE)
        request(1'b1, lane_register(lane, START_COUNT), 32'(START), answer);
    request(1'b1, lane_register(TRAFFIC_LANE, CE_ARM), 32'h1, answer);
    request(1'b1, lane_register(TRAFFIC_LANE, SWAP_BLOCK), 32'h2, answer);
    request(1'b1, lane_register(TRAFFIC_LANE, SWAP_ARM), 32'h1, answer);

    // Disable the traffic lane in mid-block.
    while (symbols[TRAFFIC_LANE] < SYMBOLS_BEFORE_DISABLE && cycle < SYMBOL_TIMEOUT)
      @(posedge clk_core);
    #(CORE_PERIOD / 4);
    failed = 0;
    if (symbols[TRAFFIC_LANE] < SYMBOLS_BEFORE_DISABLE) begin
      $display("FAIL four_state: lane %0d delivered %0d symbols by cycle %0d, so no disable in mid-traffic",
               TRAFFIC_LANE, symbols[TRAFFIC_LANE], cycle);
      failed = 1;
    end
    $display("disable lane %0d at cycle %0d after %0d symbols", TRAFFIC_LANE, cycle, symbols[TRAFFIC_LANE]);
    request(1'b1, LANE_ENABLE, 32'hFF & ~(32'h1 << IDLE_LANE) & ~(32'h1 << TRAFFIC_LANE), answer);
    disabled_window = 1;
    repeat (DISABLED_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    request(1'b0, lane_register(IDLE_LANE, STATUS), '0, idle_status);
    disabled_window = 0;

    // Enable every lane, the idle one for the first time.
    request(1'b1, LANE_ENABLE, 32'hFF, answer);
    $display("enable all lanes at cycle %0d", cycle);
    repeat (CYCLES_AFTER_ENABLE) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    request(1'b0, lane_register(IDLE_LANE, STATUS), '0, answer);

    // RESULT
    for (int lane = 0; lane < 8; lane++)
      $display("lane %0d delivered %0d symbols", lane, symbols[lane]);
    if (unknown_count == 0)
      $display("PASS four_state: no control output unknown from %0d cycles after the release of rst_n to cycle %0d",
               KNOWN_AFTER_RELEASE, cycle);
    else begin
      $display("FAIL four_state: %0d unknown control output samples after the release of rst_n", unknown_count);
      failed = 1;
    end
    if (valid_while_disabled == 0)
      $display("PASS four_state: sym_valid of lane %0d low while disabled", TRAFFIC_LANE);
    else begin
      $display("FAIL four_state: sym_valid of lane %0d not low in %0d disabled cycles", TRAFFIC_LANE, valid_while_disabled);
      failed = 1;
    end
    if (idle_status[8] === 1'b1 && answer[8] === 1'b0)
      $display("PASS four_state: lane %0d in reset while disabled, out of reset after enable", IDLE_LANE);
    else begin
      $display("FAIL four_state: lane %0d status %h while disabled and %h after enable", IDLE_LANE, idle_status, answer);
      failed = 1;
    end
    if (failed)
      $display("FAIL four_state_reset");
    else
      $display("PASS four_state_reset");
    $finish;
  end

endmodule
