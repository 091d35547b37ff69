// Unit bench of the weighting: output samples, block tags, lane flags, events and CE words.
module weighting_tb;
  import fde_pkg::*;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                flush_n;
  logic                in_valid;
  logic [8:0]          in_pos;
  logic signed [W-1:0] in_re;
  logic signed [W-1:0] in_im;
  logic                ce_arm;
  logic [15:0]         ce_block;
  logic                swap_arm;
  logic [15:0]         swap_block;
  logic                wt_valid;
  logic [7:0]          wt_addr;
  logic [63:0]         wt_data;
  logic                wt_done;
  logic                out_valid;
  logic                out_start;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic                ce_valid;
  logic [7:0]          ce_addr;
  logic [4*W-1:0]      ce_data;
  logic                ce_done;
  logic                tag_valid;
  logic [1:0]          tag_kind;
  logic                reserved;
  logic                load_complete;
  logic                active_bank;
  logic                weights_valid;
  logic                ce_armed;
  logic                swap_armed;
  logic                ev_ce_refused;
  logic                ev_swap_late;
  logic                ev_ce_captured;

  weighting dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_n        (flush_n),
    .in_valid       (in_valid),
    .in_pos         (in_pos),
    .in_re          (in_re),
    .in_im          (in_im),
    .ce_arm         (ce_arm),
    .ce_block       (ce_block),
    .swap_arm       (swap_arm),
    .swap_block     (swap_block),
    .wt_valid       (wt_valid),
    .wt_addr        (wt_addr),
    .wt_data        (wt_data),
    .wt_done        (wt_done),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_re         (out_re),
    .out_im         (out_im),
    .ce_valid       (ce_valid),
    .ce_addr        (ce_addr),
    .ce_data        (ce_data),
    .ce_done        (ce_done),
    .tag_valid      (tag_valid),
    .tag_kind       (tag_kind),
    .reserved       (reserved),
    .load_complete  (load_complete),
    .active_bank    (active_bank),
    .weights_valid  (weights_valid),
    .ce_armed       (ce_armed),
    .swap_armed     (swap_armed),
    .ev_ce_refused  (ev_ce_refused),
    .ev_swap_late   (ev_swap_late),
    .ev_ce_captured (ev_ce_captured)
  );

  always #5 clk = !clk;

  // VECTORS
  localparam int MAX_CYCLES  = 60000;
  localparam int MAX_OUTPUTS = 40000;
  localparam int MAX_BLOCKS  = 100;
  localparam int MAX_WORDS   = 4096;

  logic [159:0]     stimulus [MAX_CYCLES];
  logic [2*W:0]     expected_output [MAX_OUTPUTS];
  logic [7:0]       expected_block [MAX_BLOCKS];      // {tag, six flags}
  logic [31:0]      expected_event [MAX_BLOCKS];      // {type, block}
  logic [4*W+7:0]   expected_word [MAX_WORDS];     // {address, data}
  int               cycle_count;
  int               output_count;
  int               block_total;
  int               event_total;
  int               capture_total;
  int               word_total;

  function automatic int open_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", name);
      $finish;
    end
    return handle;
  endfunction

  task automatic read_vectors(input string directory);
    int handle;
    int value [14];
    logic [63:0] data;
    handle = open_file({directory, "/weighting_stimulus.hex"});
    cycle_count = 0;
    while ($fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3],
                   value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11], data,
                   value[13]) == 14) begin
      stimulus[cycle_count] = {value[0][0], value[1][0], value[2][0], value[3][8:0], value[4][11:0], value[5][11:0],
                               value[6][0], value[7][15:0], value[8][0], value[9][15:0], value[10][0],
                               value[11][7:0], data, value[13][0], 16'd0};
      cycle_count++;
    end
    $fclose(handle);
    handle = open_file({directory, "/weighting_outputs.hex"});
    void'($fscanf(handle, "%h\n", output_count));
    for (int index = 0; index < output_count; index++) begin
      if ($fscanf(handle, "%h %h %h\n", value[0], value[1], value[2]) != 3) begin
        $display("ERROR short output file");
        $finish;
      end
      expected_output[index] = {value[0][0], value[1][W-1:0], value[2][W-1:0]};
    end
    $fclose(handle);
    handle = open_file({directory, "/weighting_blocks.hex"});
    void'($fscanf(handle, "%h\n", block_total));
    for (int index = 0; index < block_total; index++) begin
      if ($fscanf(handle, "%h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3], value[4], value[5],
                  value[6]) != 7) begin
        $display("ERROR short block file");
        $finish;
      end
      expected_block[index] = {value[0][1:0], value[1][0], value[2][0], value[3][0], value[4][0], value[5][0],
                               value[6][0]};
    end
    $fclose(handle);
    handle = open_file({directory, "/weighting_events.hex"});
    void'($fscanf(handle, "%h\n", event_total));
    for (int index = 0; index < event_total; index++) begin
      void'($fscanf(handle, "%h %h\n", value[0], value[1]));
      expected_event[index] = {value[0][15:0], value[1][15:0]};
    end
    $fclose(handle);
    handle = open_file({directory, "/weighting_captures.hex"});
    void'($fscanf(handle, "%h %h\n", capture_total, word_total));
    for (int index = 0; index < word_total; index++) begin
      if ($fscanf(handle, "%h %h %h %h %h\n", value[0], value[1], value[2], value[3], value[4]) != 5) begin
        $display("ERROR short capture file");
        $finish;
      end
      expected_word[index] = {value[0][7:0], value[1][W-1:0], value[2][W-1:0], value[3][W-1:0], value[4][W-1:0]};
    end
    $fclose(handle);
  endtask

  // CHECKS
  int errors;
  int outputs_seen;
  int tags_seen;
  int starts_seen;
  int events_seen;
  int words_seen;
  int done_seen;
  int captured_seen;
  bit flags_due;
  bit last_word;

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    if (errors < 12)
      $display("ERROR %s", message);
    errors++;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      // Outputs and tags in order.
      if (unknown(64'({out_valid, tag_valid, ce_valid, ce_done, reserved, load_complete, active_bank,
                       weights_valid, ce_armed, swap_armed, ev_ce_refused, ev_swap_late, ev_ce_captured})))
        fail("unknown control output");
      if (out_valid) begin
        if (unknown(64'({out_start, out_re, out_im})))
          fail($sformatf("unknown output sample %0d", outputs_seen));
        else if (outputs_seen >= output_count)
          fail("extra output sample");
        else if ({out_start, out_re, out_im} !== expected_output[outputs_seen])
          fail($sformatf("output %0d: %h, expected %h", outputs_seen, {out_start, out_re, out_im},
                         expected_output[outputs_seen]));
        outputs_seen++;
      end
      if (tag_valid) begin
        if (tags_seen >= block_total)
          fail("extra tag");
        else if (tag_kind !== expected_block[tags_seen][7:6])
          fail($sformatf("block %0d tag %0d, expected %0d", tags_seen, tag_kind, expected_block[tags_seen][7:6]));
        tags_seen++;
      end

      // Lane flags in the cycle after each block start.
      if (flags_due) begin
        if ({reserved, load_complete, active_bank, weights_valid, ce_armed, swap_armed}
            !== expected_block[starts_seen - 1][5:0])
          fail($sformatf("block %0d flags %b, expected %b", starts_seen - 1,
                         {reserved, load_complete, active_bank, weights_valid, ce_armed, swap_armed},
                         expected_block[starts_seen - 1][5:0]));
      end
      flags_due = flush_n && in_valid && in_pos == 9'd0;
      if (flags_due)
        starts_seen++;

      // Events, each with the block that caused it.
      if (ev_ce_refused || ev_swap_late) begin
        if (events_seen >= event_total)
          fail("extra event");
        else if ({16'(ev_swap_late), 16'(starts_seen - 1 - 32'(flags_due))} !== expected_event[events_seen])
          fail($sformatf("event %0d: type %0d block %0d, expected %h", events_seen, ev_swap_late,
                         starts_seen - 1 - 32'(flags_due), expected_event[events_seen]));
        events_seen++;
      end

      // CE words in order, done after the last word of each capture.
      if (ce_done !== last_word)
        fail("ce_done not in the cycle after a capture's last word");
      if (ev_ce_captured !== ce_done)
        fail("ev_ce_captured differs from ce_done");
      done_seen += ce_done;
      last_word = 1'b0;
      if (ce_valid) begin
        if (unknown(64'({ce_addr, ce_data})))
          fail("unknown CE word");
        else if (words_seen >= word_total)
          fail("extra CE word");
        else if ({ce_addr, ce_data} !== expected_word[words_seen])
          fail($sformatf("CE word %0d: %h, expected %h", words_seen, {ce_addr, ce_data}, expected_word[words_seen]));
        last_word = ce_addr == 8'd255;
        words_seen++;
      end
    end else begin
      flags_due = 1'b0;
      last_word = 1'b0;
    end
  end

  // LATENCY
  // From a block's position 0 at the input to out_start.
  longint now;
  longint start_cycle [$];
  int     best_latency;
  int     worst_latency;

  always @(posedge clk) begin
    now <= now + 1;
    if (rst_n !== 1'b1 || !flush_n) begin
      start_cycle.delete();
    end else begin
      if (out_valid && out_start && start_cycle.size() > 0) begin
        int latency;
        latency = int'(now - start_cycle.pop_front());
        if (latency < best_latency)
          best_latency = latency;
        if (latency > worst_latency)
          worst_latency = latency;
      end
      if (in_valid && in_pos == 9'd0)
        start_cycle.push_back(now);
    end
  end

  // DRIVER
  // Inputs change on the falling edge.
  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("ERROR missing +vectors");
      $finish;
    end
    errors = 0;
    outputs_seen = 0;
    tags_seen = 0;
    starts_seen = 0;
    events_seen = 0;
    words_seen = 0;
    done_seen = 0;
    flags_due = 1'b0;
    last_word = 1'b0;
    now = 0;
    best_latency = 1000;
    worst_latency = 0;
    read_vectors(directory);
    for (int index = 0; index < cycle_count; index++) begin
      @(negedge clk);
      // Rails sit in 12-bit fields, of which the low W bits are driven.
      {rst_n, flush_n, in_valid, in_pos} = stimulus[index][159:148];
      in_re = stimulus[index][W+135:136];
      in_im = stimulus[index][W+123:124];
      {ce_arm, ce_block, swap_arm, swap_block, wt_valid, wt_addr, wt_data, wt_done} = stimulus[index][123:16];
      if (!in_valid) begin
        in_pos = 'x;
        in_re = 'x;
        in_im = 'x;
      end
      if (!wt_valid) begin
        wt_addr = 'x;
        wt_data = 'x;
      end
    end
    @(negedge clk);
    if (outputs_seen != output_count)
      fail($sformatf("%0d output samples, %0d expected", outputs_seen, output_count));
    if (tags_seen != block_total || starts_seen != block_total)
      fail($sformatf("%0d tags and %0d blocks, %0d expected", tags_seen, starts_seen, block_total));
    if (events_seen != event_total)
      fail($sformatf("%0d events, %0d expected", events_seen, event_total));
    if (words_seen != word_total || done_seen != capture_total)
      fail($sformatf("%0d CE words and %0d done, %0d and %0d expected", words_seen, done_seen, word_total,
                     capture_total));
    $display("FIGURE latency %0d to %0d", best_latency, worst_latency);
    if (errors == 0)
      $display("PASS weighting: %0d samples, %0d blocks, %0d events, %0d captures", outputs_seen, starts_seen,
               events_seen, done_seen);
    else
      $display("FAIL weighting: %0d errors", errors);
    $finish;
  end

endmodule
