// Unit bench of the lane front end: capture, sample FIFO, aligner and lane control.
`timescale 1ps / 1fs

module capture_tb;

  import fde_pkg::*;

  localparam real CORE_PERIOD = 941.0;
  localparam int  LINES = 65536;

  // CLOCKS
  logic clk_core = 1'b0;
  logic fclk = 1'b0;
  logic [15:0] adc_data = '0;
  real  fclk_period;
  real  fclk_ppm;
  bit   fclk_run = 1'b0;
  bit   fclk_stopped = 1'b1;
  int   line = 0;                 // next line to drive
  int   rise_count = 0;           // rising edges since the last start
  int   rise_line = 0;            // line captured on the last rising edge
  realtime edge_time [LINES];

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    forever begin
      fclk_stopped = 1'b1;
      wait (fclk_run);
      fclk_stopped = 1'b0;
      adc_data = 16'(line);
      #(fclk_period / 4.0);
      fclk = 1'b1;
      edge_time[line] = $realtime;
      rise_line = line;
      rise_count++;
      #(fclk_period / 4.0);
      adc_data = 16'(line + 1);
      #(fclk_period / 4.0);
      fclk = 1'b0;
      edge_time[line + 1] = $realtime;
      #(fclk_period / 4.0);
      line += 2;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        ctl_enable = 1'b0;
  logic        ctl_lane_reset = 1'b0;
  logic        ctl_restart = 1'b0;
  logic [23:0] ctl_start_count = '0;
  logic        ctl_start_load = 1'b0;
  logic        fclk_branch;
  logic        core_clk;
  logic        core_rst_n;
  logic        flush_n;
  logic        pipe_rst_n;
  logic        capture_chip_rst_n;
  logic        capture_lane_rst_n;
  logic [23:0] start_count;
  logic        start_toggle;
  logic        start_toggle_seen;
  logic        restart_req;
  logic        restart_ack;
  logic [22:0] count_gray;
  logic        count_running;
  logic [23:0] sample_count;
  logic        write_rst_n;
  logic        write_valid;
  logic        write_clear;
  logic [33:0] write_data;
  logic        write_pointer_zero;
  logic        read_valid;
  logic [15:0] read_sample;
  logic        read_mark;
  logic        aligned_valid;
  logic        aligned_start;
  logic signed [W-1:0] aligned_re;
  logic signed [W-1:0] aligned_im;

  clock_mux u_fclk_mux (
    .clk0    (fclk),
    .clk1    (clk_core),
    .select  (1'b0),
    .clk_out (fclk_branch)
  );

  lane_control u_control (
    .clk                (clk_core),
    .scan_en            (1'b0),
    .rst_n              (rst_n),
    .ctl_enable         (ctl_enable),
    .ctl_lane_reset     (ctl_lane_reset),
    .ctl_restart        (ctl_restart),
    .ctl_start_count    (ctl_start_count),
    .ctl_start_load     (ctl_start_load),
    .gated_clk          (core_clk),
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

  adc_capture u_capture (
    .fclk              (fclk_branch),
    .adc_data          (adc_data),
    .chip_rst_n_in     (capture_chip_rst_n),
    .lane_rst_n_in     (capture_lane_rst_n),
    .start_count       (start_count),
    .start_toggle      (start_toggle),
    .start_toggle_seen (start_toggle_seen),
    .restart_req       (restart_req),
    .restart_ack       (restart_ack),
    .count_gray        (count_gray),
    .count_running     (count_running),
    .write_rst_n       (write_rst_n),
    .write_valid       (write_valid),
    .write_clear       (write_clear),
    .write_data        (write_data)
  );

  async_fifo u_fifo (
    .write_clk          (fclk_branch),
    .write_rst_n        (write_rst_n),
    .write_clear        (write_clear),
    .write_valid        (write_valid),
    .write_data         (write_data),
    .read_clk           (core_clk),
    .read_rst_n         (core_rst_n),
    .read_flush_n       (flush_n),
    .read_valid         (read_valid),
    .read_sample        (read_sample),
    .read_mark          (read_mark),
    .write_pointer_zero (write_pointer_zero)
  );

  sample_aligner u_aligner (
    .clk       (core_clk),
    .rst_n     (pipe_rst_n),
    .in_valid  (read_valid),
    .in_sample (read_sample),
    .in_mark   (read_mark),
    .out_valid (aligned_valid),
    .out_start (aligned_start),
    .out_re    (aligned_re),
    .out_im    (aligned_im)
  );

  // REFERENCE STATE
  int      errors = 0;
  int      zero_line = 0;           // line with sample count 0
  int      zero_line_seen = -1;
  int      start_value = 0;         // S
  int      start_from_line = 0;     // first line that S applies to
  int      phase_value = 0;         // S when the aligner started
  bit      marks_allowed = 1'b1;
  bit      await_start = 1'b0;
  realtime release_time = 0;
  int      expected_line = -1;
  int      delivered = 0;
  int      held_samples = 0;
  int      starts = 0;
  int      first_start_line = -1;
  realtime latency_max [2] = '{0.0, 0.0};
  realtime latency_min [2] = '{1.0e9, 1.0e9};
  int      pair_reference [$];      // pair count after each rising edge
  realtime pair_reference_time [$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $realtime, text);
  endtask

  function automatic int sample_count_of(input int l);
    return l - zero_line;
  endfunction

  function automatic bit is_mark(input int l);
    int count;
    count = sample_count_of(l);
    if (!marks_allowed || l < start_from_line || count < start_value)
      return 1'b0;
    return ((count - start_value) % 512) == 0;
  endfunction

  // CONTROL TASKS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic pulse_restart();
    ctl_restart = 1'b1;
    core_cycles(1);
    ctl_restart = 1'b0;
  endtask

  task automatic write_start(input int value);
    ctl_start_count = 24'(value);
    ctl_start_load = 1'b1;
    core_cycles(1);
    ctl_start_load = 1'b0;
  endtask

  task automatic fclk_start();
    rise_count = 0;
    fclk_run = 1'b1;
  endtask

  task automatic fclk_stop();
    fclk_run = 1'b0;
    wait (fclk_stopped);
  endtask

  // release of the aligner, sampled with the output check
  bit release_pending = 1'b0;

  always @(negedge clk_core) begin
    #1;
    if (pipe_rst_n !== 1'b1) begin
      expected_line = -1;
      release_pending = 1'b1;
    end else if (release_pending) begin
      release_time = $realtime - CORE_PERIOD / 2.0;
      release_pending = 1'b0;
    end
  end

  // zero line as seen inside the capture
  always @(posedge fclk_branch) begin
    if (u_capture.restart_clear || (u_capture.chip_rst_n && !u_capture.count_running))
      zero_line_seen = line;
  end

  // ALIGNER CHECK
  always @(negedge clk_core) begin
    int l;
    int position;
    int allowed;
    realtime latency;
    if (rst_n && aligned_valid !== 1'b0) begin
      if ((^{aligned_valid, aligned_start, aligned_re, aligned_im}) === 1'bx)
        fail($sformatf("unknown value at the aligner output %b %b %b %b", aligned_valid, aligned_start, aligned_re, aligned_im));
      l = {aligned_re[W-1:W-8], aligned_im[W-1:W-8]};
      if (expected_line >= 0) begin
        while (l < expected_line - 32768)
          l += 65536;
      end
      if (aligned_re[W-9:0] !== '0 || aligned_im[W-9:0] !== '0)
        fail("sample scaling");
      if (expected_line < 0) begin
        allowed = 0;
        for (int k = 0; k < LINES; k++) begin
          if (edge_time[k] > release_time && is_mark(k)) begin
            allowed = k;
            break;
          end
        end
        if (!aligned_start)
          fail($sformatf("first sample %0d after release is not a block start", l));
        if (!is_mark(l))
          fail($sformatf("first sample %0d (count %0d) is not a start mark", l, sample_count_of(l)));
        if (l != allowed && !(edge_time[allowed] - release_time < 12000.0 && l == allowed + 512))
          fail($sformatf("aligner started on line %0d, expected %0d", l, allowed));
        if (first_start_line < 0)
          first_start_line = l;
        phase_value = start_value;
      end else begin
        if (l != expected_line)
          fail($sformatf("line %0d where %0d was expected", l, expected_line));
      end
      position = (sample_count_of(l) - phase_value) % 512;
      if (position < 0)
        position += 512;
      if (aligned_start !== (position == 0) && expected_line >= 0)
        fail($sformatf("start flag %0b on line %0d", aligned_start, l));
      if (aligned_start)
        starts++;
      // samples held across an fclk stop are left out
      latency = $realtime - CORE_PERIOD / 2.0 - edge_time[l];
      if (latency < 100.0 * CORE_PERIOD) begin
        if (latency > latency_max[l % 2])
          latency_max[l % 2] = latency;
        if (latency < latency_min[l % 2])
          latency_min[l % 2] = latency;
      end else begin
        held_samples++;
      end
      expected_line = l + 1;
      delivered++;
    end
  end

  // FIFO OVERFLOW CHECK
  always @(posedge fclk_branch) begin
    if (write_rst_n && write_valid && u_fifo.full && pipe_rst_n)
      fail("sample FIFO overflow");
  end

  // SAMPLE COUNT CHECK
  // The readback must lie between the counter eight core cycles ago and now.
  always @(posedge fclk_branch) begin
    #1;
    if (u_capture.pair_count == 0) begin
      pair_reference.delete();
      pair_reference_time.delete();
    end
    if (u_capture.chip_rst_n === 1'b1) begin
      pair_reference.push_back(int'(u_capture.pair_count));
      pair_reference_time.push_back($realtime);
      if (pair_reference.size() > 64) begin
        void'(pair_reference.pop_front());
        void'(pair_reference_time.pop_front());
      end
    end
  end

  int count_checks = 0;
  int idle_cycles = 0;
  logic [23:0] frozen_count;
  realtime count_age = 0.0;

  always @(negedge clk_core) begin
    int oldest;
    int newest;
    int readback;
    if (u_control.restart_state == 0) begin
      idle_cycles++;
    end else begin
      if (idle_cycles == 0 && sample_count !== frozen_count)
        fail("sample count changed during a restart");
      idle_cycles = 0;
    end
    frozen_count = sample_count;
    if (rst_n && idle_cycles > 2 && pair_reference.size() > 8 && !fclk_stopped) begin
      newest = pair_reference[pair_reference.size() - 1];
      oldest = -1;
      for (int k = pair_reference.size() - 1; k >= 0 && oldest < 0; k--) begin
        if (pair_reference_time[k] <= $realtime - 8.0 * CORE_PERIOD)
          oldest = pair_reference[k];
      end
      readback = int'(sample_count[23:1]);
      if (oldest >= 0 && newest >= oldest) begin
        if (sample_count[0] !== 1'b0 || readback > newest || readback < oldest)
          fail($sformatf("sample count %0d outside [%0d, %0d]", sample_count, 2 * oldest, 2 * newest));
        count_checks++;
        // age: time since the counter moved past the value read back
        for (int k = 0; k < pair_reference.size(); k++) begin
          if (pair_reference[k] > readback) begin
            if ($realtime - pair_reference_time[k] > count_age)
              count_age = $realtime - pair_reference_time[k];
            break;
          end
        end
      end
    end
  end

  // SEQUENCE
  int seed;
  realtime phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("seed %0d", seed);
    void'($urandom(seed));
    fclk_ppm = ($urandom_range(400) - 200.0);
    fclk_period = 2272.0 * (1.0 + fclk_ppm * 1.0e-6);
    phase = $urandom_range(2272);
    $display("fclk period %.4f ps (%0.0f ppm), phase %0.0f ps", fclk_period, fclk_ppm, phase);

    // chip reset with fclk stopped, lane enabled, S written
    core_cycles(20);
    rst_n = 1'b1;
    core_cycles(5);
    start_value = 700 + $urandom_range(100);
    write_start(start_value);
    ctl_enable = 1'b1;
    core_cycles(64);
    if (sample_count !== 24'd0)
      fail($sformatf("sample count %h before fclk has run", sample_count));
    #(phase);
    zero_line = line + 4;
    start_from_line = 0;
    fclk_start();
    wait (line > 4);
    if (zero_line_seen != zero_line)
      fail($sformatf("count 0 on line %0d, expected line %0d", zero_line_seen, zero_line));
    wait (line > 3000);
    if (first_start_line != zero_line + start_value)
      fail($sformatf("first block starts on line %0d, expected %0d", first_start_line, zero_line + start_value));
    $display("count rule after chip reset: first start on line %0d (count %0d)", first_start_line, start_value);

    // fclk stopped for 2 us in mid-block
    fclk_stop();
    #(2.0e6);
    fclk_start();
    wait (line > 5200);

    // lane disable in mid-block and enable at a random offset
    ctl_enable = 1'b0;
    core_cycles(100 + $urandom_range(300));
    ctl_enable = 1'b1;
    wait (line > 7000);

    // lane reset
    ctl_lane_reset = 1'b1;
    core_cycles(30 + $urandom_range(30));
    ctl_lane_reset = 1'b0;
    wait (line > 9000);

    // new S while the aligner runs, then two writes in a row
    begin
      int new_start;
      new_start = sample_count_of(line) + 1500 + $urandom_range(200);
      write_start(new_start - 77);
      core_cycles(1);
      write_start(new_start);
      start_value = new_start;
      start_from_line = line + 16;
    end
    wait (line > 12000);
    if (u_capture.start_value != 24'(start_value))
      fail($sformatf("S in the fclk domain is %0d, expected %0d", u_capture.start_value, start_value));

    // the running aligner keeps its phase, a lane reset takes the new one
    ctl_lane_reset = 1'b1;
    core_cycles(20);
    ctl_lane_reset = 1'b0;
    wait (line > 15000);

    // capture restart with fclk stopped: count rule and marks held until S is written
    // A small S here would mark again soon after the restart if marks were not held.
    start_value = 100 + $urandom_range(100);
    start_from_line = line + 16;
    write_start(start_value);
    core_cycles(20);
    fclk_stop();
    core_cycles(10);
    pulse_restart();
    marks_allowed = 1'b0;
    core_cycles(40);
    zero_line = line + 4;
    fclk_start();
    wait (line > zero_line + 2);
    if (zero_line_seen != zero_line)
      fail($sformatf("count 0 after restart on line %0d, expected line %0d", zero_line_seen, zero_line));
    wait (u_control.restart_state == 0);
    wait (line > zero_line + start_value + 1100);
    start_value = sample_count_of(line) + 600 + $urandom_range(300);
    start_from_line = line + 16;
    marks_allowed = 1'b1;
    write_start(start_value);
    first_start_line = -1;
    wait (line > zero_line + start_value + 1200);
    if (first_start_line != zero_line + start_value)
      fail($sformatf("first block after restart starts on line %0d, expected %0d", first_start_line, zero_line + start_value));
    $display("count rule after restart: first start on line %0d (count %0d)", first_start_line, start_value);

    // capture restart with fclk running
    pulse_restart();
    marks_allowed = 1'b0;
    wait (u_control.restart_state != 0);
    wait (u_control.restart_state == 0);
    zero_line = zero_line_seen;
    core_cycles(100);
    start_value = sample_count_of(line) + 900 + $urandom_range(100);
    start_from_line = line + 16;
    marks_allowed = 1'b1;
    write_start(start_value);
    first_start_line = -1;
    wait (line > zero_line + start_value + 1200);
    if (first_start_line != zero_line + start_value)
      fail($sformatf("first block after running restart on line %0d, expected %0d", first_start_line, zero_line + start_value));

    // restart ignored while the lane is disabled
    ctl_enable = 1'b0;
    core_cycles(30);
    pulse_restart();
    core_cycles(30);
    if (u_control.restart_state != 0 || restart_req)
      fail("restart accepted while the lane was disabled");
    ctl_enable = 1'b1;
    wait (line > zero_line + start_value + 3000);

    // lane reset while fclk is stopped: no stale word may start the aligner
    fclk_stop();
    ctl_lane_reset = 1'b1;
    core_cycles(30);
    ctl_lane_reset = 1'b0;
    core_cycles(100);
    fclk_start();
    wait (line > zero_line + start_value + 4500);

    $display("delivered %0d samples, %0d block starts, %0d count checks, %0d samples held by an fclk stop",
             delivered, starts, count_checks, held_samples);
    $display("sample count readback at most %.2f cycles old", count_age / CORE_PERIOD);
    $display("latency pin to aligner output: even %.2f to %.2f cycles, odd %.2f to %.2f cycles",
             latency_min[0] / CORE_PERIOD, latency_max[0] / CORE_PERIOD,
             latency_min[1] / CORE_PERIOD, latency_max[1] / CORE_PERIOD);
    if (delivered < 10000 || starts < 15)
      fail("too little traffic");
    if (errors == 0)
      $display("PASS capture_tb");
    else
      $display("FAIL capture_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(80.0e6);
    fail("time-out");
    $display("FAIL capture_tb (%0d errors)", errors);
    $finish;
  end

endmodule
