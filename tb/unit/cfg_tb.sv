// Unit bench of the configuration decoder, register band and lane registers, with lane stand-ins.
`timescale 1ps / 1ps

module cfg_tb;
  import fde_pkg::*;


  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic        cfg_last = 1'b0;
  logic [31:0] cfg_data = 32'd0;
  logic        sts_valid;
  logic        sts_ready = 1'b1;
  logic        sts_last;
  logic [31:0] sts_data;

  fde_top dut (
    .adc0_fclk  (1'b0),
    .adc0_data  (16'd0),
    .adc1_fclk  (1'b0),
    .adc1_data  (16'd0),
    .adc2_fclk  (1'b0),
    .adc2_data  (16'd0),
    .adc3_fclk  (1'b0),
    .adc3_data  (16'd0),
    .adc4_fclk  (1'b0),
    .adc4_data  (16'd0),
    .adc5_fclk  (1'b0),
    .adc5_data  (16'd0),
    .adc6_fclk  (1'b0),
    .adc6_data  (16'd0),
    .adc7_fclk  (1'b0),
    .adc7_data  (16'd0),
    .clk_core   (clk_core),
    .sym0_valid (),
    .sym0_ready (1'b1),
    .sym0_last  (),
    .sym0_data  (),
    .sym1_valid (),
    .sym1_ready (1'b1),
    .sym1_last  (),
    .sym1_data  (),
    .sym2_valid (),
    .sym2_ready (1'b1),
    .sym2_last  (),
    .sym2_data  (),
    .sym3_valid (),
    .sym3_ready (1'b1),
    .sym3_last  (),
    .sym3_data  (),
    .sym4_valid (),
    .sym4_ready (1'b1),
    .sym4_last  (),
    .sym4_data  (),
    .sym5_valid (),
    .sym5_ready (1'b1),
    .sym5_last  (),
    .sym5_data  (),
    .sym6_valid (),
    .sym6_ready (1'b1),
    .sym6_last  (),
    .sym6_data  (),
    .sym7_valid (),
    .sym7_ready (1'b1),
    .sym7_last  (),
    .sym7_data  (),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_last   (cfg_last),
    .cfg_data   (cfg_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_last   (sts_last),
    .sts_data   (sts_data),
    .rst_n      (rst_n),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (36'd0),
    .scan_out   ()
  );

  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  // LANE STAND-INS
  logic [7:1]  flag_value [8];
  logic [23:0] sample_value [8];
  logic [15:0] block_value [8];
  int          start_load_count [8];
  int          restart_count [8];
  int          ce_arm_count [8];
  int          swap_arm_count [8];

`define LANE_HOOK(k) \
  assign start_load_count[k] = dut.u_lane``k``.start_load_count; \
  assign restart_count[k] = dut.u_lane``k``.restart_count; \
  assign ce_arm_count[k] = dut.u_lane``k``.ce_arm_count; \
  assign swap_arm_count[k] = dut.u_lane``k``.swap_arm_count; \
  always @(posedge clk_core) begin \
    dut.u_lane``k``.flag_value <= flag_value[k]; \
    dut.u_lane``k``.sample_count_value <= sample_value[k]; \
    dut.u_lane``k``.block_value <= block_value[k]; \
  end

  `LANE_HOOK(0)
  `LANE_HOOK(1)
  `LANE_HOOK(2)
  `LANE_HOOK(3)
  `LANE_HOOK(4)
  `LANE_HOOK(5)
  `LANE_HOOK(6)
  `LANE_HOOK(7)

`define LANE_EVENT(k) \
  k: dut.u_lane``k``.event_value = bits;

  // Events are set just after an edge, so that the stand-in registers them at the next one.
  task automatic pulse_event(input int lane, input logic [4:0] bits);
    #1;
    case (lane)
      `LANE_EVENT(0)
      `LANE_EVENT(1)
      `LANE_EVENT(2)
      `LANE_EVENT(3)
      `LANE_EVENT(4)
      `LANE_EVENT(5)
      `LANE_EVENT(6)
      `LANE_EVENT(7)
      default: ;
    endcase
  endtask

  // REGISTER MODEL
  localparam logic [31:0] ID_VALUE = 32'h4644_4531;

  logic [7:0]  model_enable;
  logic [7:0]  model_reset;
  logic [31:0] model_register [8][16];
  logic [4:0]  model_sticky [8];
  int          model_start_load [8];
  int          model_restart [8];
  int          model_ce_arm [8];
  int          model_swap_arm [8];
  int          errors = 0;

  task automatic model_chip_reset();
    model_enable = 8'd0;
    model_reset = 8'd0;
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 16; r++)
        model_register[k][r] = 32'd0;
      model_register[k][1] = 32'h0000_01FF;
      model_register[k][3] = 32'h0080_0060;
      model_sticky[k] = 5'd0;
    end
  endtask

  function automatic logic [31:0] lane_mask(input int offset);
    case (offset)
      0: return 32'h00FF_FFFF;
      1: return 32'h0000_01FF;
      2: return 32'h0000_01FF;
      3: return 32'h01FF_0FF1;
      4: return 32'h00FF_FFFF;
      5: return 32'h0000_001F;
      6: return 32'h0000_FFFF;
      8: return 32'h0000_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [31:0] header);
    logic [15:0] address;
    int          k;
    int          offset;
    address = header[15:0];
    k = address[6:4];
    offset = address[3:0];
    if (header[30:16] != 15'd0)
      return 32'd0;
    if (address == 16'h0000)
      return ID_VALUE;
    if (address == 16'h0001)
      return {24'd0, model_enable};
    if (address == 16'h0002)
      return {24'd0, model_reset};
    if ((address[15:7] != 9'h002) || (offset > 12))
      return 32'd0;
    case (offset)
      10: return {16'd0, flag_value[k], (model_reset[k] || !model_enable[k]), 3'd0, model_sticky[k]};
      11: return {8'd0, sample_value[k]};
      12: return {16'd0, block_value[k]};
      default: return model_register[k][offset] & lane_mask(offset);
    endcase
  endfunction

  task automatic model_write(input logic [31:0] header, input logic [31:0] value);
    logic [15:0] address;
    int          k;
    int          offset;
    address = header[15:0];
    k = address[6:4];
    offset = address[3:0];
    if (header[30:16] != 15'd0)
      return;
    if (address == 16'h0001)
      model_enable = value[7:0];
    if (address == 16'h0002)
      model_reset = value[7:0];
    if (address == 16'h0003)
      for (int lane = 0; lane < 8; lane++)
        if (value[lane])
          model_restart[lane]++;
    if ((address[15:7] != 9'h002) || (offset > 12))
      return;
    case (offset)
      0: model_start_load[k]++;
      7: if (value[0]) model_ce_arm[k]++;
      9: if (value[0]) model_swap_arm[k]++;
      10: model_sticky[k] = model_sticky[k] & ~value[4:0];
      default: ;
    endcase
    if (lane_mask(offset) != 32'd0)
      model_register[k][offset] = value & lane_mask(offset);
  endtask

  task automatic check_lane_ports();
    for (int k = 0; k < 8; k++) begin
      if (dut.lane_enable[k] !== model_enable[k] || dut.lane_reset[k] !== model_reset[k] ||
          dut.start_count[k] !== model_register[k][0][23:0] ||
          dut.fft_shift[k] !== model_register[k][1][8:0] ||
          dut.ifft_shift[k] !== model_register[k][2][8:0] ||
          dut.qam16[k] !== model_register[k][3][0] ||
          dut.kp[k] !== model_register[k][3][7:4] ||
          dut.ki[k] !== model_register[k][3][11:8] ||
          dut.slice_unit[k] !== model_register[k][3][24:16] ||
          dut.noise_var[k] !== model_register[k][4][23:0] ||
          dut.weight_shift[k] !== model_register[k][5][4:0] ||
          dut.ce_block[k] !== model_register[k][6][15:0] ||
          dut.swap_block[k] !== model_register[k][8][15:0]) begin
        $display("ERROR lane %0d control ports differ from the register model", k);
        errors++;
      end
      if (start_load_count[k] != model_start_load[k] || restart_count[k] != model_restart[k] ||
          ce_arm_count[k] != model_ce_arm[k] || swap_arm_count[k] != model_swap_arm[k]) begin
        $display("ERROR lane %0d pulses: load %0d/%0d restart %0d/%0d ce_arm %0d/%0d swap_arm %0d/%0d", k,
                 start_load_count[k], model_start_load[k], restart_count[k], model_restart[k],
                 ce_arm_count[k], model_ce_arm[k], swap_arm_count[k], model_swap_arm[k]);
        errors++;
      end
    end
  endtask

  // PROTOCOL MONITOR
  longint      cycle = 0;
  int          reset_cycles = 0;
  logic        outstanding = 1'b0;
  logic        holding = 1'b0;
  logic [31:0] held_data;
  int          ready_mode = 0;   // 0 always ready, 1 random, 2 held low

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && (reset_cycles > 2) && (cfg_ready || sts_valid)) begin
      $display("ERROR cfg_ready or sts_valid high during reset at cycle %0d", cycle);
      errors++;
    end
    if (!rst_n) begin
      outstanding <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (cfg_valid && cfg_ready && outstanding) begin
        $display("ERROR request word taken while a response is pending, cycle %0d", cycle);
        errors++;
      end
      if (cfg_valid && cfg_ready && cfg_last)
        outstanding <= 1'b1;
      if (sts_valid && sts_ready) begin
        if (!outstanding || !sts_last) begin
          $display("ERROR unexpected response or sts_last low, cycle %0d", cycle);
          errors++;
        end
        outstanding <= 1'b0;
      end
      if (holding && (!sts_valid || sts_data !== held_data)) begin
        $display("ERROR response changed under back-pressure, cycle %0d", cycle);
        errors++;
      end
      holding <= sts_valid && !sts_ready;
      held_data <= sts_data;
    end
    case (ready_mode)
      1: sts_ready <= ($urandom % 3) != 0;
      2: sts_ready <= 1'b0;
      default: sts_ready <= 1'b1;
    endcase
  end

  // CONFIGURATION ACCESS
  int gap_limit = 0;

  task automatic send_word(input logic [31:0] word, input logic last);
    if (gap_limit > 0)
      repeat ($urandom % (gap_limit + 1)) @(posedge clk_core);
    cfg_valid <= 1'b1;
    cfg_data <= word;
    cfg_last <= last;
    @(posedge clk_core);
    while (!cfg_ready)
      @(posedge clk_core);
    cfg_valid <= 1'b0;
  endtask

  task automatic receive(output logic [31:0] word);
    @(posedge clk_core);
    while (!(sts_valid && sts_ready))
      @(posedge clk_core);
    word = sts_data;
  endtask

  task automatic expect_response(input logic [31:0] expected, input string what);
    logic [31:0] response;
    receive(response);
    if (response !== expected) begin
      $display("ERROR %s: response 0x%08h, expected 0x%08h", what, response, expected);
      errors++;
    end
  endtask

  task automatic cfg_write(input logic [31:0] header, input logic [31:0] value);
    send_word(header | 32'h8000_0000, 1'b0);
    send_word(value, 1'b1);
    model_write(header, value);
    expect_response(32'h8000_0000 | {16'd0, header[15:0]}, $sformatf("write 0x%08h", header));
    check_lane_ports();
  endtask

  task automatic cfg_read(input logic [31:0] header);
    send_word(header & 32'h7FFF_FFFF, 1'b1);
    expect_response(model_read(header), $sformatf("read 0x%08h", header));
  endtask

  task automatic cfg_malformed(input logic [31:0] header, input int words);
    for (int i = 0; i < words; i++)
      send_word((i == 0) ? header : $urandom, i == words - 1);
    expect_response(32'hC000_0000 | {16'd0, header[15:0]}, $sformatf("malformed 0x%08h", header));
    check_lane_ports();
  endtask

  function automatic logic [31:0] random_header();
    int choice;
    choice = $urandom % 20;
    if (choice < 4)
      return 32'($urandom % 5);
    if (choice < 17)
      return 32'h0100 + 32'(($urandom % 8) * 16) + 32'($urandom % 13);
    if (choice == 17)
      return 32'h0100 + 32'(($urandom % 8) * 16) + 32'(13 + $urandom % 3);
    if (choice == 18)
      return {1'b0, 15'($urandom % 32767 + 1), 16'h0101};
    return 32'($urandom % 65536);
  endfunction

  // TESTS
  logic [31:0] header;
  logic [31:0] value;
  longint      release_cycle;
  logic        same_cycle_seen = 1'b0;
  logic        same_cycle_armed = 1'b0;

  // The clearing write reaches slice 3 two cycles after it leaves slice 0, and the
  // stand-in presents an event one cycle after it is set.
  always @(posedge clk_core) begin
    if (same_cycle_armed && dut.access_valid[1] && dut.access_write[1] && !dut.access_global[1] &&
        (dut.access_lane[1] == 3'd3) && (dut.access_offset[1] == 4'hA)) begin
      same_cycle_armed <= 1'b0;
      pulse_event(3, 5'b00010);
    end
    if ((dut.lane_events[3] != 5'd0) && dut.u_registers3.lane_write && (dut.u_registers3.access_offset_in == 4'hA))
      same_cycle_seen <= 1'b1;
  end

  initial begin
    model_chip_reset();
    for (int k = 0; k < 8; k++) begin
      flag_value[k] = 7'($urandom);
      sample_value[k] = 24'($urandom);
      block_value[k] = 16'($urandom);
      model_start_load[k] = 0;
      model_restart[k] = 0;
      model_ce_arm[k] = 0;
      model_swap_arm[k] = 0;
    end

    // FIRST CYCLE AFTER CHIP RESET
    // A read of ID waits at the port from before the release.
    cfg_valid <= 1'b1;
    cfg_data <= 32'h0000_0000;
    cfg_last <= 1'b1;
    repeat (12) @(posedge clk_core);
    rst_n <= 1'b1;
    release_cycle = cycle;
    @(posedge clk_core);
    while (!cfg_ready)
      @(posedge clk_core);
    cfg_valid <= 1'b0;
    $display("cfg_ready rose %0d cycles after rst_n", cycle - release_cycle);
    expect_response(ID_VALUE, "first read after reset");

    // RESET VALUES
    for (int address = 0; address < 16; address++)
      cfg_read(32'(address));
    for (int k = 0; k < 8; k++)
      for (int offset = 0; offset < 16; offset++)
        cfg_read(32'h0100 + 32'(k * 16 + offset));
    check_lane_ports();
    $display("reset values checked");

    // RANDOM TRAFFIC
    ready_mode = 1;
    gap_limit = 2;
    for (int n = 0; n < 600; n++) begin
      header = random_header();
      case ($urandom % 16)
        0, 1, 2, 3, 4, 5, 6: cfg_write(header, $urandom);
        7, 8, 9, 10, 11, 12: cfg_read(header);
        13: cfg_malformed(header & 32'h7FFF_FFFF, 2 + $urandom % 2);
        14: cfg_malformed(header | 32'h8000_0000, 1);
        default: cfg_malformed(header | 32'h8000_0000, 3 + $urandom % 2);
      endcase
      if (($urandom % 8) == 0) begin
        int lane;
        logic [4:0] bits;
        lane = $urandom % 8;
        bits = 5'($urandom);
        pulse_event(lane, bits);
        model_sticky[lane] = model_sticky[lane] | bits;
        repeat (2) @(posedge clk_core);
      end
    end
    for (int k = 0; k < 8; k++)
      for (int offset = 0; offset < 13; offset++)
        cfg_read(32'h0100 + 32'(k * 16 + offset));
    $display("random traffic checked");

    // STICKY STATUS
    ready_mode = 0;
    gap_limit = 0;
    cfg_write(32'h0001, 32'h0000_00FF);
    cfg_write(32'h0002, 32'h0000_0000);
    cfg_write(32'h012A, 32'h0000_001F);
    cfg_write(32'h013A, 32'h0000_001F);
    @(posedge clk_core);
    pulse_event(2, 5'b00101);
    model_sticky[2] = 5'b00101;
    repeat (3) @(posedge clk_core);
    cfg_read(32'h012A);
    cfg_write(32'h012A, 32'h0000_0001);
    cfg_read(32'h012A);
    @(posedge clk_core);
    pulse_event(3, 5'b00011);
    model_sticky[3] = 5'b00011;
    repeat (3) @(posedge clk_core);
    cfg_read(32'h013A);
    same_cycle_armed = 1'b1;
    send_word(32'h8000_013A, 1'b0);
    send_word(32'h0000_001F, 1'b1);
    model_sticky[3] = 5'b00010;
    expect_response(32'h8000_013A, "clearing write");
    cfg_read(32'h013A);
    if (!same_cycle_seen) begin
      $display("ERROR the event did not meet the clearing write in one cycle");
      errors++;
    end
    $display("sticky status checked");

    // BACK-PRESSURE
    ready_mode = 2;
    send_word(32'h0000_0000, 1'b1);
    cfg_valid <= 1'b1;
    cfg_data <= 32'h0000_0001;
    cfg_last <= 1'b1;
    repeat (60) @(posedge clk_core);
    cfg_valid <= 1'b0;
    if (!sts_valid || sts_data !== ID_VALUE) begin
      $display("ERROR response not held under back-pressure");
      errors++;
    end
    ready_mode = 0;
    expect_response(ID_VALUE, "read under back-pressure");
    cfg_read(32'h0001);
    $display("back-pressure checked");

    // RESET IN MID-TRAFFIC
    // A read is cut by the chip reset while its response is pending, and a write by
    // the reset between its two words.
    cfg_write(32'h0161, 32'h0000_0055);
    send_word(32'h0000_0161, 1'b1);
    repeat (6) @(posedge clk_core);
    rst_n <= 1'b0;
    repeat (15) @(posedge clk_core);
    cfg_valid <= 1'b1;
    cfg_data <= 32'h0000_0161;
    cfg_last <= 1'b1;
    rst_n <= 1'b1;
    model_chip_reset();
    release_cycle = cycle;
    @(posedge clk_core);
    while (!cfg_ready)
      @(posedge clk_core);
    cfg_valid <= 1'b0;
    $display("cfg_ready rose %0d cycles after rst_n", cycle - release_cycle);
    expect_response(32'h0000_01FF, "first read after the second reset");
    send_word(32'h8000_0162, 1'b0);
    rst_n <= 1'b0;
    repeat (15) @(posedge clk_core);
    rst_n <= 1'b1;
    @(posedge clk_core);
    while (!cfg_ready)
      @(posedge clk_core);
    cfg_read(32'h0162);
    cfg_write(32'h0162, 32'h0000_0123);
    cfg_read(32'h0162);
    check_lane_ports();
    $display("reset in mid-traffic checked");

    if (errors == 0)
      $display("PASS cfg_tb");
    else
      $display("FAIL cfg_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #500000000;
    $display("FAIL cfg_tb: time-out");
    $finish;
  end

endmodule
