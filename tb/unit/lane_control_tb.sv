// Unit bench of the lane reset sequencer, root gate, restart handshake and start-count crossing.
`timescale 1ps / 1ps

module lane_control_tb;

  localparam int HALF = 470;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_enable = 1'b0;
  logic        ctl_lane_reset = 1'b0;
  logic        ctl_restart = 1'b0;
  logic [23:0] ctl_start_count = '0;
  logic        ctl_start_load = 1'b0;
  logic        gated_clk;
  logic        core_rst_n;
  logic        flush_n;
  logic        pipe_rst_n;
  logic        capture_chip_rst_n;
  logic        capture_lane_rst_n;
  logic [23:0] start_count;
  logic        start_toggle;
  logic        start_toggle_seen = 1'b0;
  logic        restart_req;
  logic        restart_ack = 1'b0;
  logic        write_pointer_zero = 1'b1;
  logic [22:0] count_gray = '0;
  logic        count_running = 1'b1;
  logic [23:0] sample_count;

  always #(HALF) clk = !clk;

  lane_control u_dut (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .ctl_enable         (ctl_enable),
    .ctl_lane_reset     (ctl_lane_reset),
    .ctl_restart        (ctl_restart),
    .ctl_start_count    (ctl_start_count),
    .ctl_start_load     (ctl_start_load),
    .gated_clk          (gated_clk),
    .core_rst_n         (core_rst_n),
    .flush_n            (flush_n),
    .pipe_rst_n         (pipe_rst_n),
    .capture_chip_rst_n (capture_chip_rst_n),
    .capture_lane_rst_n (capture_lane_rst_n),
    .start_count        (start_count),
    .start_toggle       (start_toggle),
    .start_toggle_seen  (start_toggle_seen),
    .restart_req        (restart_req),
    .restart_ack        (restart_ack),
    .write_pointer_zero (write_pointer_zero),
    .count_gray         (count_gray),
    .count_running      (count_running),
    .sample_count       (sample_count)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $realtime, text);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // GATE MONITOR
  // reset_run counts gated edges that see the core reset since the gate
  // opened or the reset was last seen released.
  int  reset_run = 0;
  int  close_run = -1;
  int  release_run = -1;
  int  gated_edges = 0;
  int  closed_edges = 0;
  bit  gate_was_open = 1'b1;
  logic sampled_reset;

  always @(posedge clk) begin
    sampled_reset = core_rst_n;
    #1;
    if (gated_clk === 1'b1) begin
      gated_edges++;
      if (sampled_reset === 1'b0) begin
        reset_run++;
      end else if (sampled_reset === 1'b1) begin
        if (reset_run > 0)
          release_run = reset_run;
        reset_run = 0;
      end
      gate_was_open = 1'b1;
    end else begin
      if (gate_was_open) begin
        close_run = reset_run;
        reset_run = 0;
        if (sampled_reset === 1'b1)
          fail("gate closed outside reset");
      end
      closed_edges++;
      gate_was_open = 1'b0;
    end
  end

  // FCLK SIDE MODEL
  int ack_delay = 5;
  int echo_delay = 7;

  always @(posedge clk) begin
    restart_ack <= #(ack_delay * 2 * HALF) restart_req;
    start_toggle_seen <= #(echo_delay * 2 * HALF) start_toggle;
  end

  // HANDSHAKE CHECKS
  logic previous_request = 1'b0;
  logic previous_flush = 1'b1;
  logic previous_ready = 1'b0;
  logic previous_busy = 1'b0;
  logic [23:0] held_count;

  always @(negedge clk) begin
    if (rst_n) begin
      if (restart_req && !previous_request && !core_rst_n)
        fail("restart request in reset");
      if (!restart_req && previous_request && !previous_ready && core_rst_n)
        fail("restart request dropped without acknowledge and empty write pointer");
      if (restart_req && flush_n)
        fail("request without flush");
      if (flush_n && !previous_flush && core_rst_n && u_dut.ack_sync)
        fail("flush ended before the acknowledge fell");
      if (pipe_rst_n !== (core_rst_n && flush_n))
        fail("pipe reset differs from core reset and flush");
      if (previous_busy && start_count !== held_count)
        fail("start count changed while its toggle was in flight");
    end
    previous_request = restart_req;
    previous_flush = flush_n;
    previous_ready = u_dut.ack_sync && write_pointer_zero;
    previous_busy = (start_toggle != u_dut.toggle_seen_sync);
    held_count = start_count;
  end

  // SEQUENCE
  int value;

  initial begin
    // chip reset: the gate runs, then closes 8 cycles after release of a disabled lane
    cycles(30);
    if (gated_edges < 28)
      fail($sformatf("gate closed during chip reset (%0d edges)", gated_edges));
    rst_n = 1'b1;
    cycles(20);
    if (gate_was_open)
      fail("gate still open in a disabled lane");
    if (!capture_chip_rst_n || capture_lane_rst_n)
      fail("fclk reset sources wrong after chip reset");

    // start count while disabled, two loads one cycle apart
    ctl_start_count = 24'd1234;
    ctl_start_load = 1'b1;
    cycles(1);
    ctl_start_load = 1'b0;
    cycles(1);
    ctl_start_count = 24'd5678;
    ctl_start_load = 1'b1;
    cycles(1);
    ctl_start_load = 1'b0;
    cycles(60);
    if (start_count != 24'd5678 || start_toggle != start_toggle_seen)
      fail($sformatf("start count %0d after two loads", start_count));

    // restart ignored while disabled
    ctl_restart = 1'b1;
    cycles(1);
    ctl_restart = 1'b0;
    cycles(5);
    if (restart_req || !flush_n)
      fail("restart accepted while disabled");

    // enable: 8 gated edges in reset after the gate opens
    ctl_enable = 1'b1;
    cycles(20);
    if (release_run != 8)
      fail($sformatf("release after %0d gated reset edges", release_run));
    if (!core_rst_n || !capture_lane_rst_n)
      fail("lane not released");

    // lane reset: 8 gated edges in reset before the gate closes
    release_run = -1;
    ctl_lane_reset = 1'b1;
    cycles(30);
    if (close_run != 8)
      fail($sformatf("gate closed after %0d gated reset edges", close_run));
    if (capture_lane_rst_n)
      fail("fclk lane reset source not asserted");

    // scan enable opens the gate
    value = gated_edges;
    scan_en = 1'b1;
    cycles(5);
    scan_en = 1'b0;
    if (gated_edges - value != 5)
      fail("scan enable did not open the gate");
    reset_run = 0;
    ctl_lane_reset = 1'b0;
    cycles(20);
    if (release_run != 8)
      fail($sformatf("release after lane reset took %0d gated reset edges", release_run));

    // short disable: the gate never closes, release still waits 8 edges
    close_run = -1;
    release_run = -1;
    ctl_enable = 1'b0;
    cycles(3);
    ctl_enable = 1'b1;
    cycles(25);
    if (close_run != -1)
      fail("gate closed during a short disable");
    if (release_run < 8 + 3 || release_run > 8 + 4)
      fail($sformatf("short disable released after %0d reset edges", release_run));

    // disable again during the release window: gate closes 8 edges later
    ctl_enable = 1'b0;
    cycles(20);
    ctl_enable = 1'b1;
    cycles(4);
    ctl_enable = 1'b0;
    close_run = -1;
    cycles(20);
    if (close_run < 8 + 3 || close_run > 8 + 5)
      fail($sformatf("gate closed %0d reset edges after a disable in the release window", close_run));
    if (core_rst_n)
      fail("lane released during a disable");

    // restart ignored during the release window
    ctl_enable = 1'b1;
    cycles(3);
    ctl_restart = 1'b1;
    cycles(1);
    ctl_restart = 1'b0;
    cycles(20);
    if (u_dut.restart_state != 2'd0)
      fail("restart accepted in the release window");

    // restart handshake, slow acknowledge and late write pointer
    repeat (4) begin
      ack_delay = 3 + $urandom_range(8);
      write_pointer_zero = 1'b0;
      ctl_restart = 1'b1;
      cycles(1);
      ctl_restart = 1'b0;
      cycles(2);
      if (!restart_req || flush_n || pipe_rst_n)
        fail("restart not started");
      cycles(ack_delay + 6);
      if (!restart_req)
        fail("request dropped while the write pointer was not zero");
      write_pointer_zero = 1'b1;
      cycles(2 * ack_delay + 10);
      if (restart_req || !flush_n || !pipe_rst_n)
        fail("restart did not finish");
    end

    // lane reset during a restart
    ack_delay = 40;
    ctl_restart = 1'b1;
    cycles(1);
    ctl_restart = 1'b0;
    cycles(5);
    ctl_lane_reset = 1'b1;
    cycles(3);
    if (restart_req || !flush_n)
      fail("restart not cleared by lane reset");
    ctl_lane_reset = 1'b0;
    cycles(100);
    if (!core_rst_n || restart_req)
      fail("lane not running after reset during a restart");

    // chip reset in mid-run of an enabled lane opens the gate and resets the lane
    rst_n = 1'b0;
    ctl_enable = 1'b0;
    cycles(3);
    if (core_rst_n || !gate_was_open)
      fail("chip reset did not reset the lane with the gate open");
    rst_n = 1'b1;
    cycles(30);
    if (core_rst_n || gate_was_open)
      fail("lane not disabled after chip reset");

    if (errors == 0)
      $display("PASS lane_control_tb");
    else
      $display("FAIL lane_control_tb (%0d errors)", errors);
    $finish;
  end

endmodule
