// Unit bench of the weight engine, CE stores and band buses, with lane stand-ins.
`timescale 1ps / 1ps

module engine_tb;
  import fde_pkg::*;

  localparam int CASES = 24;
  localparam int CASE_WORDS = 514;
  // The engine forms one position per cycle, so a service takes 512 cycles plus the
  // datapath and the round trip along the band. 560 cycles bounds that for every lane.
  localparam int SERVICE_LIMIT = 560;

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

  // VECTORS
  logic [63:0] vectors [CASES * CASE_WORDS];
  string       vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      $fatal(1, "FAIL engine_tb: no +vectors= file given");
    $readmemh(vector_file, vectors);
    if ($isunknown(vectors[CASES * CASE_WORDS - 1]))
      $fatal(1, "FAIL engine_tb: vector file %s is short", vector_file);
  end

  function automatic logic [4*W-1:0] ce_word(input int index, input int a);
    return vectors[index * CASE_WORDS + 2 + a][4*W-1:0];
  endfunction

  function automatic logic [63:0] weight_word(input int index, input int a);
    return vectors[index * CASE_WORDS + 258 + a];
  endfunction

  // LANE STAND-INS
  int     weight_writes [8];
  int     done_count [8];
  int     writes_in_reset [8];
  logic   lane_start [8];
  int     lane_gap [8];

`define LANE_HOOK(k) \
  assign weight_writes[k] = dut.u_lane``k``.weight_writes; \
  assign done_count[k] = dut.u_lane``k``.done_count; \
  assign writes_in_reset[k] = dut.u_lane``k``.writes_in_reset; \
  always @(posedge clk_core) begin \
    if (lane_start[k]) begin \
      dut.u_lane``k``.ce_gap <= lane_gap[k]; \
      dut.u_lane``k``.ce_start <= 1'b1; \
    end \
  end

  `LANE_HOOK(0)
  `LANE_HOOK(1)
  `LANE_HOOK(2)
  `LANE_HOOK(3)
  `LANE_HOOK(4)
  `LANE_HOOK(5)
  `LANE_HOOK(6)
  `LANE_HOOK(7)

`define LANE_LOAD(k) \
  k: for (int a = 0; a < 256; a++) dut.u_lane``k``.ce_memory[a] = ce_word(index, a);

`define LANE_WEIGHT(k) \
  k: value = dut.u_lane``k``.weight_memory[a];

  task automatic load_spectrum(input int lane, input int index);
    case (lane)
      `LANE_LOAD(0)
      `LANE_LOAD(1)
      `LANE_LOAD(2)
      `LANE_LOAD(3)
      `LANE_LOAD(4)
      `LANE_LOAD(5)
      `LANE_LOAD(6)
      `LANE_LOAD(7)
      default: ;
    endcase
  endtask

  function automatic logic [63:0] lane_weight(input int lane, input int a);
    logic [63:0] value;
    value = 'x;
    case (lane)
      `LANE_WEIGHT(0)
      `LANE_WEIGHT(1)
      `LANE_WEIGHT(2)
      `LANE_WEIGHT(3)
      `LANE_WEIGHT(4)
      `LANE_WEIGHT(5)
      `LANE_WEIGHT(6)
      `LANE_WEIGHT(7)
      default: ;
    endcase
    return value;
  endfunction

  // CYCLES AND SERVICE MONITOR
  longint cycle = 0;
  longint grant_cycle [8];
  int     grant_order [$];
  int     done_order [$];
  int     worst_service = 0;
  int     errors = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (dut.u_engine.grant) begin
      grant_cycle[dut.u_engine.pick] = cycle;
      grant_order.push_back(int'(dut.u_engine.pick));
    end
    for (int k = 0; k < 8; k++) begin
      if (dut.wt_done[k]) begin
        done_order.push_back(k);
        if (int'(cycle - grant_cycle[k]) > worst_service)
          worst_service = int'(cycle - grant_cycle[k]);
        if (cycle - grant_cycle[k] > SERVICE_LIMIT) begin
          $display("ERROR lane %0d took %0d cycles from grant to wt_done", k, cycle - grant_cycle[k]);
          errors++;
        end
      end
    end
  end

  // CONFIGURATION ACCESS
  task automatic send_word(input logic [31:0] word, input logic last);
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

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] response;
    send_word({16'h8000, address}, 1'b0);
    send_word(value, 1'b1);
    receive(response);
    if (response !== {16'h8000, address}) begin
      $display("ERROR write 0x%04h answered 0x%08h", address, response);
      errors++;
    end
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] value);
    send_word({16'h0000, address}, 1'b1);
    receive(value);
  endtask

  // SERVICE STEPS
  task automatic set_lane(input int lane, input int index);
    cfg_write(16'h0104 + 16'(lane * 16), vectors[index * CASE_WORDS][31:0]);
    cfg_write(16'h0105 + 16'(lane * 16), vectors[index * CASE_WORDS + 1][31:0]);
    load_spectrum(lane, index);
  endtask

  task automatic start_lanes(input logic [7:0] lanes, input int gap);
    @(posedge clk_core);
    for (int k = 0; k < 8; k++) begin
      lane_start[k] <= lanes[k];
      lane_gap[k] <= gap;
    end
    @(posedge clk_core);
    for (int k = 0; k < 8; k++)
      lane_start[k] <= 1'b0;
  endtask

  task automatic check_weights(input int lane, input int index);
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < 256; a++) begin
      if (lane_weight(lane, a) !== weight_word(index, a)) begin
        if (mismatches < 4)
          $display("ERROR lane %0d case %0d word %0d: 0x%016h, expected 0x%016h",
                   lane, index, a, lane_weight(lane, a), weight_word(index, a));
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  task automatic wait_done(input int lane, input int count);
    longint limit;
    limit = cycle + 10000;
    while ((done_count[lane] < count) && (cycle < limit))
      @(posedge clk_core);
    if (done_count[lane] < count) begin
      $display("ERROR lane %0d: no wt_done", lane);
      errors++;
    end
  endtask

  // TESTS
  logic [31:0] value;
  int          writes_before;
  int          done_before;
  int          other_before;
  int          batch_before [8];
  string       order_text;

  initial begin
    for (int k = 0; k < 8; k++) begin
      lane_start[k] = 1'b0;
      lane_gap[k] = 0;
    end
    repeat (20) @(posedge clk_core);
    rst_n <= 1'b1;
    @(posedge clk_core);
    while (!cfg_ready)
      @(posedge clk_core);
    cfg_write(16'h0001, 32'h0000_00FF);

    // ONE LANE AT A TIME
    for (int index = 0; index < 16; index++) begin
      int lane;
      lane = index % 8;
      set_lane(lane, index);
      done_before = done_count[lane];
      writes_before = weight_writes[lane];
      start_lanes(8'(1 << lane), index % 3);
      wait_done(lane, done_before + 1);
      repeat (2) @(posedge clk_core);
      if (weight_writes[lane] - writes_before != 256) begin
        $display("ERROR lane %0d: %0d weight words", lane, weight_writes[lane] - writes_before);
        errors++;
      end
      check_weights(lane, index);
    end
    $display("single services done, worst %0d cycles", worst_service);

    // Serve lane 4 once more, so that the round robin restarts after it.
    set_lane(4, 4);
    done_before = done_count[4];
    start_lanes(8'h10, 0);
    wait_done(4, done_before + 1);
    check_weights(4, 4);

    // EIGHT LANES WAITING
    grant_order.delete();
    done_order.delete();
    for (int k = 0; k < 8; k++) begin
      set_lane(k, 16 + k);
      batch_before[k] = done_count[k];
    end
    start_lanes(8'hFF, 0);
    repeat (300) @(posedge clk_core);
    cfg_read(16'h0004, value);
    $display("engine status during the batch 0x%08h", value);
    if (value[8] !== 1'b1 || value[7:0] === 8'd0) begin
      $display("ERROR engine status 0x%08h during the batch", value);
      errors++;
    end
    for (int k = 0; k < 8; k++)
      wait_done(k, batch_before[k] + 1);
    order_text = "";
    for (int i = 0; i < grant_order.size(); i++)
      order_text = {order_text, $sformatf(" %0d", grant_order[i])};
    if (grant_order.size() != 8) begin
      $display("ERROR %0d grants in the batch:%s", grant_order.size(), order_text);
      errors++;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (grant_order[i] != (5 + i) % 8) begin
          $display("ERROR grant order%s, expected 5 6 7 0 1 2 3 4", order_text);
          errors++;
          break;
        end
      end
    end
    for (int k = 0; k < 8; k++)
      check_weights(k, 16 + k);
    $display("batch of eight done, grant order%s, worst %0d cycles", order_text, worst_service);

    // ABORT DURING SERVICE
    // Lane 5 is reset in mid-load. Lane 2, waiting behind it, is then served in full.
    set_lane(5, 0);
    set_lane(2, 3);
    done_before = done_count[5];
    other_before = done_count[2];
    start_lanes(8'h24, 0);
    while (!(dut.u_engine.busy && dut.u_engine.lane == 3'd5 && weight_writes[5] > 0 && dut.u_engine.out_count > 8'd60))
      @(posedge clk_core);
    writes_before = weight_writes[5];
    cfg_write(16'h0002, 32'h0000_0020);
    if (weight_writes[5] - writes_before > 40) begin
      $display("ERROR lane 5 kept receiving weights after its reset");
      errors++;
    end
    writes_before = weight_writes[5];
    wait_done(2, other_before + 1);
    check_weights(2, 3);
    cfg_write(16'h0002, 32'h0000_0000);
    repeat (400) @(posedge clk_core);
    if (weight_writes[5] != writes_before || done_count[5] != done_before || writes_in_reset[5] != 0) begin
      $display("ERROR lane 5 after abort: %0d writes, %0d dones, %0d in reset",
               weight_writes[5] - writes_before, done_count[5] - done_before, writes_in_reset[5]);
      errors++;
    end
    cfg_read(16'h0004, value);
    if (value[8:0] !== 9'd0) begin
      $display("ERROR engine status 0x%08h after the abort", value);
      errors++;
    end

    // DROP WHILE WAITING
    // Lanes 3 and 1 wait, lane 3 is served first, and lane 1 is disabled meanwhile.
    set_lane(3, 7);
    set_lane(1, 9);
    done_before = done_count[1];
    other_before = done_count[3];
    start_lanes(8'h0A, 0);
    while (!(dut.u_engine.busy && dut.u_engine.lane == 3'd3))
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    cfg_read(16'h011A, value);
    if (value[16] !== 1'b1) begin
      $display("ERROR lane 1 STATUS 0x%08h does not show it waiting", value);
      errors++;
    end
    cfg_read(16'h013A, value);
    if (value[17] !== 1'b1) begin
      $display("ERROR lane 3 STATUS 0x%08h does not show it in service", value);
      errors++;
    end
    cfg_write(16'h0001, 32'h0000_00FD);
    cfg_read(16'h0004, value);
    if (value[1] !== 1'b0) begin
      $display("ERROR lane 1 still waiting after disable, engine status 0x%08h", value);
      errors++;
    end
    wait_done(3, other_before + 1);
    check_weights(3, 7);
    repeat (400) @(posedge clk_core);
    if (done_count[1] != done_before || writes_in_reset[1] != 0) begin
      $display("ERROR lane 1 was served after its disable");
      errors++;
    end
    cfg_write(16'h0001, 32'h0000_00FF);

    // RECOVERY AFTER ABORT
    set_lane(5, 5);
    done_before = done_count[5];
    start_lanes(8'h20, 1);
    wait_done(5, done_before + 1);
    check_weights(5, 5);

    if (errors == 0)
      $display("PASS engine_tb: worst service %0d cycles against %0d", worst_service, SERVICE_LIMIT);
    else
      $display("FAIL engine_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL engine_tb: time-out");
    $finish;
  end

endmodule
