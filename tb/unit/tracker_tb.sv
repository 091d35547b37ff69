// Unit bench of the phase tracker against expected symbols from the reference model.
module tracker_tb;
  import fde_pkg::*;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                flush_n;
  logic                in_valid;
  logic [8:0]          in_pos;
  logic signed [W-1:0] in_re;
  logic signed [W-1:0] in_im;
  logic                tag_valid;
  logic [1:0]          tag_kind;
  logic                qam16;
  logic [3:0]          kp;
  logic [3:0]          ki;
  logic [8:0]          slice_unit;
  logic                out_valid;
  logic                out_last;
  logic [19:0]         out_data;
  logic [15:0]         block_count;
  logic                trained;

  phase_tracker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush_n     (flush_n),
    .in_valid    (in_valid),
    .in_pos      (in_pos),
    .in_re       (in_re),
    .in_im       (in_im),
    .tag_valid   (tag_valid),
    .tag_kind    (tag_kind),
    .qam16       (qam16),
    .kp          (kp),
    .ki          (ki),
    .slice_unit  (slice_unit),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .block_count (block_count),
    .trained     (trained)
  );

  always #5 clk = !clk;

  // VECTORS
  // A stimulus word is {rst_n, flush_n, valid, pos, re, im, tag_valid, tag_kind},
  // with 12-bit rails of which the low W bits are driven.
  localparam int MAX_CYCLES  = 300000;
  localparam int MAX_SYMBOLS = 20000;

  logic [38:0] stimulus [MAX_CYCLES];
  logic [20:0] expected [MAX_SYMBOLS];
  int          cycle_count;
  int          symbol_count;
  int          expected_block;
  int          expected_trained;
  int          errors;
  int          checked;
  bit          pairs;
  longint      now;

  task automatic read_vectors(input string stimulus_file, input string expect_file);
    int          handle;
    int          fields;
    int          value [8];
    logic [23:0] word;
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", expect_file);
      $finish;
    end
    fields = $fscanf(handle, "%h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3], value[4], value[5], symbol_count);
    if (fields != 7) begin
      $display("ERROR bad header in %s", expect_file);
      $finish;
    end
    qam16 = value[0][0];
    kp = value[1][3:0];
    ki = value[2][3:0];
    slice_unit = value[3][8:0];
    expected_block = value[4];
    expected_trained = value[5];
    for (int index = 0; index < symbol_count; index++) begin
      if ($fscanf(handle, "%h\n", word) != 1) begin
        $display("ERROR short expect file %s", expect_file);
        $finish;
      end
      expected[index] = word[20:0];
    end
    $fclose(handle);
    handle = $fopen(stimulus_file, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", stimulus_file);
      $finish;
    end
    cycle_count = 0;
    while ($fscanf(handle, "%h %h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]) == 8) begin
      stimulus[cycle_count] = {value[0][0], value[1][0], value[2][0], value[3][8:0], value[4][11:0], value[5][11:0], value[6][0], value[7][1:0]};
      cycle_count++;
    end
    $fclose(handle);
  endtask

  // LOOP DELAY
  // Symbol k is derotated by the phasor from symbol k - 4, which is written four
  // cycles after that symbol's derotator input. With at most one idle cycle
  // between pairs, it must be applied within six cycles of that input. The
  // distance is measured within a stream, and not across a flush.
  longint entry_cycle [$];
  longint push_cycle [$];
  longint stream_cycle [$];
  int     worst_distance;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_cycle.delete();
      push_cycle.delete();
      stream_cycle.delete();
    end else begin
      if (!dut.entry_flush_n)
        stream_cycle.delete();
      if (dut.u_phasors.push)
        push_cycle.push_back(now);
      if (dut.accept) begin
        entry_cycle.push_back(now);
        stream_cycle.push_back(now);
        if (stream_cycle.size() > 4) begin
          int distance;
          distance = int'(now - stream_cycle.pop_front());
          if (distance > worst_distance)
            worst_distance = distance;
          if (pairs && distance > 6) begin
            $display("ERROR phasor applied %0d cycles after its symbol", distance);
            errors++;
          end
        end
        if (entry_cycle.size() > 4) begin
          longint producer;
          longint written;
          producer = entry_cycle.pop_front();
          if (push_cycle.size() == 0) begin
            $display("ERROR phasor of symbol k-4 not ready at cycle %0d", now);
            errors++;
          end else begin
            written = push_cycle.pop_front();
            if (written - producer != 3 || written >= now) begin
              $display("ERROR phasor written at cycle %0d for a symbol of cycle %0d, used at %0d", written, producer, now);
              errors++;
            end
          end
        end
      end
    end
  end

  // LATENCY
  // Delivered symbols are counted from the cycle they reach the ports, which is
  // the cycle before the tracker accepts them from its entry registers, to the
  // cycle they appear at the output.
  longint deliver_cycle [$];
  int     worst_latency;
  int     best_latency;

  always @(posedge clk) begin
    if (out_valid && deliver_cycle.size() > 0) begin
      int latency;
      latency = int'(now - deliver_cycle.pop_front());
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency < best_latency)
        best_latency = latency;
    end
    if (!rst_n || !dut.entry_flush_n)
      deliver_cycle.delete();
    else if (dut.accept && dut.symbol_data && dut.trained && dut.entry_pos < 9'd448)
      deliver_cycle.push_back(now - 1);
  end

  // X CHECKS
  // An unknown bit makes the reduction unknown.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(posedge clk) begin
    if (now > 2) begin
      if (unknown(64'({out_valid, out_last, block_count, trained}))) begin
        $display("ERROR unknown control output at cycle %0d: %b %b %h %b", now, out_valid, out_last, block_count, trained);
        errors++;
      end
      if (out_valid && unknown(64'(out_data))) begin
        $display("ERROR unknown symbol at cycle %0d", now);
        errors++;
      end
      if (unknown(64'({dut.theta, dut.integral_sum, dut.integral_clamped, dut.integral_negative}))) begin
        $display("ERROR unknown loop state at cycle %0d", now);
        errors++;
      end
    end
  end

  // OUTPUT CHECK
  always @(posedge clk) begin
    now <= now + 1;
    if (out_valid) begin
      if (checked >= symbol_count) begin
        $display("ERROR extra symbol %h", out_data);
        errors++;
      end else if ({out_last, out_data} !== expected[checked]) begin
        if (errors < 10)
          $display("ERROR symbol %0d: %h, expected %h", checked, {out_last, out_data}, expected[checked]);
        errors++;
      end
      checked++;
    end
  end

  // DRIVER
  // Inputs change on the falling edge.
  initial begin
    string stimulus_file;
    string expect_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $display("ERROR missing +stimulus or +expect");
      $finish;
    end
    pairs = $test$plusargs("pairs");
    errors = 0;
    checked = 0;
    now = 0;
    worst_distance = 0;
    worst_latency = 0;
    best_latency = 1000;
    read_vectors(stimulus_file, expect_file);
    for (int index = 0; index < cycle_count; index++) begin
      @(negedge clk);
      {rst_n, flush_n, in_valid, in_pos} = stimulus[index][38:27];
      in_re = stimulus[index][W+14:15];
      in_im = stimulus[index][W+2:3];
      {tag_valid, tag_kind} = stimulus[index][2:0];
      if (!in_valid) begin
        in_re = 'x;
        in_im = 'x;
        in_pos = 'x;
      end
    end
    @(negedge clk);
    if (checked != symbol_count) begin
      $display("ERROR %0d symbols delivered, %0d expected", checked, symbol_count);
      errors++;
    end
    if (block_count != 16'(expected_block) || trained != expected_trained[0]) begin
      $display("ERROR block_count %0d trained %b, expected %0d %0d", block_count, trained, expected_block, expected_trained);
      errors++;
    end
    $display("FIGURE loop_distance_max %0d", worst_distance);
    $display("FIGURE latency %0d to %0d", best_latency, worst_latency);
    if (errors == 0)
      $display("PASS %s: %0d symbols", stimulus_file, checked);
    else
      $display("FAIL %s: %0d errors", stimulus_file, errors);
    $finish;
  end

endmodule
